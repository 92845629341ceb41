# Release 1.9: release 1.4's function, memories and grade with ports that
# take no transfer while the logic behind them is in reset
#
#   make release-1.9             the release's layout to GDS with release 1.3's spares
#   make reset-ports-850         the reset tests fail on release 1.4's RTL and pass on release 1.9's
#   make release-1.9-reports     the project's reports, the chain trace and the spare report on its layout
#   make handoff-1.9             its hand-off views, with the abstract compared with release 1.4's
#   make picture-1.9             its layout picture with the spares marked
#
# The release's own make runs release 1.2's make in a build folder of its own,
# as release 1.5's does.

R19_DIR := $(BUILD)/release_1.9
R19_THREADS := 7
R19_SIGNOFF_CONFIG := signoff/$(DESIGN)_r19.toml

# Patched copy
# Release 1.4's copy with release 1.8's register-port patch, the input-ready
# patch written for release 1.4's slice, and release 1.8's testbench patches.
R19_SOURCE := $(R19_DIR)/source
R19_RTL_PATCHES := reset_ports/reg_port_reset.patch reset_ports_850/input_ready_reset.patch
R19_PATCHES := $(R19_RTL_PATCHES) $(R18_TB_PATCHES)
R19_RTL_FILES = $(addprefix $(R19_SOURCE)/rtl/,$(notdir $(RTL_FILES)))

.PHONY: release-1.9-source release-1.9-rtl release-1.9-bench
release-1.9-source: $(R19_SOURCE)/design.json

$(R19_DIR)/stamps/source: FORCE $(R14_SOURCE)/design.json
	@mkdir -p $(@D)
	@$(STAMP) $@ --file $(R14_SOURCE)/design.json $(R14_RTL_FILES) $(addprefix $(R14_SOURCE)/tb/,$(notdir $(wildcard tb/*.sv))) $(R19_PATCHES)

$(R19_SOURCE)/design.json: $(R19_DIR)/stamps/source
	rm -rf $(R19_SOURCE)
	mkdir -p $(R19_SOURCE)
	cp -r $(R14_SOURCE)/rtl $(R14_SOURCE)/tb $(R14_SOURCE)/design.json $(R19_SOURCE)/
	for patch in $(R19_PATCHES); do patch -p1 -s -F 0 -d $(R19_SOURCE) < $$patch || exit 1; done
	sed -i -e 's|"$(R14_SOURCE)/|"$(R19_SOURCE)/|' $@
	! grep -q '"$(R14_SOURCE)/' $@
	test "$$(grep -c '"fakeram_256x128"' $@)" = 1

$(R19_RTL_FILES): $(R19_SOURCE)/design.json ;

release-1.9-rtl: $(R19_SOURCE)/design.json
	signoff run $(R19_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/r19_rtl

release-1.9-bench: $(R19_SOURCE)/design.json
	$(MAKE) --no-print-directory -f tools/bench.mk bench BENCH_DESIGN=$(R19_SOURCE)/design.json \
	  BENCH_BUILD=$(BUILD)/bench_1.9

# The reset checks of the testbench patches, on release 1.4's RTL, on each
# RTL patch alone and on bad copies
include reset_ports_850/bench.mk

# Layout
# Release 1.2's make, hooks and settings in release 1.4's outline, which
# release 1.5's floorplan holds. The routed and filled layout goes to routed/,
# and release 1.3's spare stage runs on it; its results are the release's
# final/.
R19_MAKE = $(R12_MAKE) BUILD=$(R19_DIR) THREADS=$(R19_THREADS) RTL_FILES="$(R19_RTL_FILES)" \
  SIGNOFF_CONFIG=$(R19_SIGNOFF_CONFIG) FLOORPLAN_SCRIPT=flow_1.5/floorplan.tcl \
  FLOW_HOOKS="$(FLOW_HOOKS) flow_1.2/scan_swap.tcl flow_1.5/floorplan.tcl" \
  FINAL_DIR=$(R19_DIR)/routed R13_DIR=$(abspath $(R19_DIR)) R13_INNER=1
R19_FLOW_RESULTS = $(abspath $(R19_DIR))/flow/results/asap7/$(DESIGN)

.PHONY: release-1.9 release-1.9-place release-1.9-equivalence release-1.9-reports handoff-1.9 picture-1.9
release-1.9-place: $(R19_SOURCE)/design.json
	$(R19_MAKE) place timing

release-1.9: $(R19_SOURCE)/design.json
	$(R19_MAKE) release-1.3-layout

# Proofs of the synthesized, placed and final netlists against the patched RTL
release-1.9-equivalence: release-1.9
	$(R19_MAKE) equivalence release-1.3-proof

# Reports
# The chains are traced from the final layout, the floorplan is the
# release's own, and the workload is the patched testbench's at 850 MHz.
R19_REPORT_INPUTS = REPORT_DIR=$(abspath $(R19_DIR))/reports REPORT_DEF=$(abspath $(R19_DIR))/final/$(DESIGN).def \
  REPORT_NETLIST=$(abspath $(R19_DIR))/final/$(DESIGN).v REPORT_GDS=$(abspath $(R19_DIR))/final/$(DESIGN).gds \
  REPORT_SPEF_SLOW=$(R19_SPEF) REPORT_SPEF_FAST=$(R19_SPEF) REPORT_CHAINS=$(abspath $(R19_DIR))/chains/scan_chains.tsv \
  REPORT_FLOORPLAN_DEF=$(R19_FLOW_RESULTS)/base/2_floorplan.def HOLD_BUFFER_MAX=$(R12_HOLD_BUFFER_MAX) \
  WORKLOAD_SOURCES="$(addprefix $(abspath $(R19_SOURCE))/,rtl/qpx_pkg.sv tb/qpx_ref_model.sv tb/qpx_tb.sv)"
R19_SPEF = $(R19_FLOW_RESULTS)/$(R13_VARIANT)/6_final.spef

$(R19_DIR)/chains/scan_chains.tsv: $(R19_DIR)/final/$(DESIGN).def scripts/trace_chains.tcl
	@mkdir -p $(@D)
	env TRACE_LEFS="$(REPORT_LEFS)" TRACE_DEF=$< TRACE_CHAINS=$@.tmp TRACE_ORDER=$(@D)/scan_order.tsv \
	  TRACE_COUNT=$(SCAN_CHAIN_COUNT) $(call open_script,scripts/trace_chains.tcl,$(@D)/trace.log)
	@grep -E '^(PASS|FAIL) trace_chains' $(@D)/trace.log
	mv $@.tmp $@

release-1.9-reports: release-1.9 $(R19_DIR)/chains/scan_chains.tsv
	$(R19_MAKE) -k vt-mix clock-layer-report clock-tree-report eol-report idle-power scan-shift power-groups \
	  clock-spacing unit-slack spare-report-run $(R19_REPORT_INPUTS)

# Hand-off views
# Release 1.4's abstract, from make handoff, which the new one must equal
handoff-1.9: release-1.9 $(R19_DIR)/chains/scan_chains.tsv handoff
	$(R19_MAKE) handoff-views $(R19_REPORT_INPUTS) HANDOFF_DIR=$(abspath $(BUILD))/handoff_1.9
	python3 scripts/compare_abstracts.py --reference $(BUILD)/handoff/$(DESIGN).lef \
	  --candidate $(BUILD)/handoff_1.9/$(DESIGN).lef > $(BUILD)/handoff_1.9/abstract_1.4.txt \
	  || { cat $(BUILD)/handoff_1.9/abstract_1.4.txt; exit 1; }
	@tail -n 1 $(BUILD)/handoff_1.9/abstract_1.4.txt

# Layout picture of release 1.9 with its spares marked
picture-1.9: release-1.9 scripts/layout_picture.tcl
	rm -f runs/layout_1.9.png
	env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(R19_DIR)/final/$(DESIGN).def PICTURE_PNG=runs/layout_1.9.png \
	  PICTURE_SPARES='spare_*' openroad -gui -no_init scripts/layout_picture.tcl > $(R19_DIR)/picture.log 2>&1
	@test -s runs/layout_1.9.png
