# Release 1.8: release 1.7 with ports that take no transfer while the logic
# behind them is in reset
#
#   make release-1.8             the release's layout to GDS with release 1.3's spares
#   make reset-ports             the reset tests fail on release 1.7's RTL and pass on release 1.8's
#   make scan-out-netlist        the scan_out check passes on the routed netlist and fails without a scan_out gate

R18_DIR := $(BUILD)/release_1.8
R18_THREADS := 7
R18_SIGNOFF_CONFIG := signoff/$(DESIGN)_r18.toml

# Patched copy
# Release 1.7's copy with the register port's requests ignored during its
# own reset, the core reset one edge later than the input buffers' ready,
# and the testbench's checks of both and of scan_out.
R18_SOURCE := $(R18_DIR)/source
R18_RTL_PATCHES := reset_ports/reg_port_reset.patch reset_ports/input_ready_reset.patch
R18_TB_PATCHES := reset_ports/scan_out_test.patch reset_ports/reset_tests.patch
R18_PATCHES := $(R18_RTL_PATCHES) $(R18_TB_PATCHES)
R18_RTL_FILES = $(addprefix $(R18_SOURCE)/rtl/,$(notdir $(RTL_FILES)))

.PHONY: release-1.8-source release-1.8-rtl release-1.8-bench
release-1.8-source: $(R18_SOURCE)/design.json

$(R18_DIR)/stamps/source: FORCE $(R17_SOURCE)/design.json
	@mkdir -p $(@D)
	@$(STAMP) $@ --file $(R17_SOURCE)/design.json $(R17_RTL_FILES) $(addprefix $(R17_SOURCE)/tb/,$(notdir $(wildcard tb/*.sv))) $(R18_PATCHES)

$(R18_SOURCE)/design.json: $(R18_DIR)/stamps/source
	rm -rf $(R18_SOURCE)
	mkdir -p $(R18_SOURCE)
	cp -r $(R17_SOURCE)/rtl $(R17_SOURCE)/tb $(R17_SOURCE)/design.json $(R18_SOURCE)/
	for patch in $(R18_PATCHES); do patch -p1 -s -d $(R18_SOURCE) < $$patch || exit 1; done
	sed -i -e 's|"$(R17_SOURCE)/|"$(R18_SOURCE)/|' $@
	test "$$(grep -c '"$(R16_MEMORY)"' $@)" = 1

$(R18_RTL_FILES): $(R18_SOURCE)/design.json ;

# Grade
# Release 1.6's grade, generated from the kit in the release's own folder
R18_GRADE := $(abspath $(R18_DIR))/grade/$(DESIGN).grade.tcl

.PHONY: release-1.8-grade
release-1.8-grade:
	$(R18_MAKE) $(R18_DIR)/grade/$(DESIGN).grade.tcl

release-1.8-rtl: $(R18_SOURCE)/design.json release-1.8-grade
	env QPX_GRADE=$(R18_GRADE) signoff run $(R18_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants \
	  --out $(BUILD)/signoff/r18_rtl

release-1.8-bench: $(R18_SOURCE)/design.json
	$(MAKE) --no-print-directory -f tools/bench.mk bench BENCH_DESIGN=$(R18_SOURCE)/design.json \
	  BENCH_PERIOD=+period_ns=1.0 BENCH_BUILD=$(BUILD)/bench_1.8 MEMORY_MODEL=$(R16_MEMORY_MODEL)

# The reset checks of the testbench patches, on release 1.7's RTL, on each
# RTL patch alone and on bad copies
include reset_ports/bench.mk

# The scan_out check on the routed netlist, and on one without a chain's gate
include reset_ports/netlist.mk

# Layout
# Release 1.7's make, hooks, settings, floorplan and memory plan on the
# release's own copy
r17_to_r18 = $(subst $(R17_SIGNOFF_CONFIG),$(R18_SIGNOFF_CONFIG),$(subst /release_1.7/,/release_1.8/,$(1)))
R18_MAKE = $(R12_MAKE) BUILD=$(R18_DIR) FLOW_CONFIG=flow_1.8/config.mk $(call r17_to_r18,$(R17_LAYOUT_ARGS)) \
  QPX_MEMORY_PLAN=$(R17_MEMORY_PLAN) FINAL_DIR=$(R18_DIR)/routed R13_DIR=$(abspath $(R18_DIR)) R13_INNER=1
R18_FLOW_RESULTS = $(abspath $(R18_DIR))/flow/results/asap7/$(DESIGN)

# Release layout
.PHONY: release-1.8 release-1.8-place release-1.8-equivalence release-1.8-reports handoff-1.8 picture-1.8
release-1.8-place: $(R18_SOURCE)/design.json $(R17_PIN_DEF)
	$(R18_MAKE) place timing

release-1.8: $(R18_SOURCE)/design.json $(R17_PIN_DEF)
	$(R18_MAKE) release-1.3-layout

release-1.8-equivalence: release-1.8
	$(R18_MAKE) equivalence release-1.3-proof

# Reports
R18_REPORT_INPUTS = $(call r17_to_r18,$(R17_REPORT_INPUTS))
R18_SPEF = $(R18_FLOW_RESULTS)/$(R13_VARIANT)/6_final.spef

$(R18_DIR)/chains/scan_chains.tsv: $(R18_DIR)/final/$(DESIGN).def scripts/trace_chains.tcl
	@mkdir -p $(@D)
	env TRACE_LEFS="$(R16_LEFS)" TRACE_DEF=$< TRACE_CHAINS=$@.tmp TRACE_ORDER=$(@D)/scan_order.tsv \
	  TRACE_COUNT=$(SCAN_CHAIN_COUNT) $(call open_script,scripts/trace_chains.tcl,$(@D)/trace.log)
	@grep -E '^(PASS|FAIL) trace_chains' $(@D)/trace.log
	mv $@.tmp $@

release-1.8-reports: release-1.8 $(R18_DIR)/chains/scan_chains.tsv
	$(R18_MAKE) -k outline-report vt-mix clock-layer-report clock-tree-report eol-report idle-power scan-shift \
	  power-groups clock-spacing unit-slack unit-slack-place port-slack spare-report-run $(R18_REPORT_INPUTS)

# Hand-off views
# Release 1.7's abstract, which the new one must equal
handoff-1.8: release-1.8 $(R18_DIR)/chains/scan_chains.tsv handoff-1.7
	$(R18_MAKE) handoff-views $(R18_REPORT_INPUTS) HANDOFF_DIR=$(abspath $(BUILD))/handoff_1.8
	python3 scripts/compare_abstracts.py --reference $(BUILD)/handoff_1.7/$(DESIGN).lef \
	  --candidate $(BUILD)/handoff_1.8/$(DESIGN).lef > $(BUILD)/handoff_1.8/abstract_1.7.txt \
	  || { cat $(BUILD)/handoff_1.8/abstract_1.7.txt; exit 1; }
	@tail -n 1 $(BUILD)/handoff_1.8/abstract_1.7.txt

# Layout picture of release 1.8 with its spares marked
picture-1.8: release-1.8 scripts/layout_picture.tcl
	rm -f runs/layout_1.8.png
	env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(R18_DIR)/final/$(DESIGN).def PICTURE_PNG=runs/layout_1.8.png \
	  PICTURE_SPARES='spare_*' openroad -gui -no_init scripts/layout_picture.tcl > $(R18_DIR)/picture.log 2>&1
	@test -s runs/layout_1.8.png
