# Release 1.7: release 1.6's function, memories and grade in a landscape site
# at most 173 um tall
#
#   make release-1.7-trial       release 1.6's flow in the first landscape floorplan, to global routing
#   make release-1.7-plan-split, -facing, -outward   a memory plan through global routing
#   make release-1.7             the release's layout to GDS with release 1.3's spares
#   make memory-clock            the testbench patch's memory checks, seen to fail on bad models

R17_DIR := $(BUILD)/release_1.7
R17_THREADS := 7
R17_SIGNOFF_CONFIG := signoff/$(DESIGN)_r17.toml

# Patched copy
# Release 1.6's copy with the release's patches: the output queue's ready
# input only selects between counts formed without it (design review, R2),
# and the testbench checks each memory by name (design review, K3).
R17_SOURCE := $(R17_DIR)/source
R17_PATCHES := landscape/ready_select.patch landscape/memory_clock_test.patch
R17_RTL_FILES = $(addprefix $(R17_SOURCE)/rtl/,$(notdir $(RTL_FILES)))

.PHONY: release-1.7-source release-1.7-rtl release-1.7-bench
release-1.7-source: $(R17_SOURCE)/design.json

$(R17_DIR)/stamps/source: FORCE $(R16_SOURCE)/design.json
	@mkdir -p $(@D)
	@$(STAMP) $@ --file $(R16_SOURCE)/design.json $(R16_RTL_FILES) $(R17_PATCHES)

$(R17_SOURCE)/design.json: $(R17_DIR)/stamps/source
	rm -rf $(R17_SOURCE)
	mkdir -p $(R17_SOURCE)
	cp -r $(R16_SOURCE)/rtl $(R16_SOURCE)/tb $(R16_SOURCE)/design.json $(R17_SOURCE)/
	for patch in $(R17_PATCHES); do patch -p1 -s -d $(R17_SOURCE) < $$patch || exit 1; done
	sed -i -e 's|"$(R16_SOURCE)/|"$(R17_SOURCE)/|' $@
	test "$$(grep -c '"$(R16_MEMORY)"' $@)" = 1

$(R17_RTL_FILES): $(R17_SOURCE)/design.json ;

# Grade
# Release 1.6's grade, generated from the kit in the release's own folder
R17_GRADE := $(abspath $(R17_DIR))/grade/$(DESIGN).grade.tcl

.PHONY: release-1.7-grade
release-1.7-grade:
	$(R17_MAKE) $(R17_DIR)/grade/$(DESIGN).grade.tcl

release-1.7-rtl: $(R17_SOURCE)/design.json release-1.7-grade
	env QPX_GRADE=$(R17_GRADE) signoff run $(R17_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants \
	  --out $(BUILD)/signoff/r17_rtl

# The memory clock checks of the patch, on the project's model and on bad ones
include landscape/bench.mk

release-1.7-bench: $(R17_SOURCE)/design.json
	$(MAKE) --no-print-directory -f tools/bench.mk bench BENCH_DESIGN=$(R17_SOURCE)/design.json \
	  BENCH_PERIOD=+period_ns=1.0 BENCH_BUILD=$(BUILD)/bench_1.7 MEMORY_MODEL=$(R16_MEMORY_MODEL)

# Layout
# Release 1.6's make, hooks and settings with the landscape floorplan. The
# pins keep release 1.6's edges and order.
R17_PIN_DEF = $(abspath $(R16_DIR))/final/$(DESIGN).def
R17_LAYOUT_ARGS = THREADS=$(R17_THREADS) RTL_FILES="$(R17_RTL_FILES)" FUNC_SDC=$(R15_FUNC_SDC) \
  SHIFT_SDC=$(R15_SHIFT_SDC) SIGNOFF_CONFIG=$(R17_SIGNOFF_CONFIG) CORE_PERIOD_NS=1.0 CORE_PERIOD_PS=$(R15_PERIOD_PS) \
  FLOORPLAN_SCRIPT=flow_1.7/floorplan.tcl QPX_PIN_DEF=$(R17_PIN_DEF) MEMORY_MACRO=$(R16_MEMORY) \
  MEMORY_MODEL=$(R16_MEMORY_MODEL) PORT_EDGE_MAX_UM=10 \
  ECO_HOOKS="$(ECO_HOOKS) flow_1.2/eco.tcl flow_1.2/delay_cells.tcl flow_1.2/port_buffers.tcl tools/repair_options.tcl \
    flow_1.6/eco.tcl" \
  FLOW_HOOKS="$(FLOW_HOOKS) flow_1.2/scan_swap.tcl flow_1.7/floorplan.tcl flow_1.6/pdn.tcl flow_1.6/link_regions.tcl \
    scripts/port_flops.tcl $(R17_PIN_DEF)"
# The split plan met timing at placement where the two others missed by
# 150 and 260 ps, with 23% less wire and no crowded area (runs r47 to r49).
R17_MEMORY_PLAN := split
R17_MAKE = $(R12_MAKE) BUILD=$(R17_DIR) FLOW_CONFIG=flow_1.7/config.mk $(R17_LAYOUT_ARGS) QPX_MEMORY_PLAN=$(R17_MEMORY_PLAN) \
  FINAL_DIR=$(R17_DIR)/routed R13_DIR=$(abspath $(R17_DIR)) R13_INNER=1
R17_FLOW_RESULTS = $(abspath $(R17_DIR))/flow/results/asap7/$(DESIGN)

$(R17_PIN_DEF): $(R16_SOURCE)/design.json
	$(MAKE) --no-print-directory release-1.6

# Trial and memory plans
R17_PLAN_MAKE = $(R12_MAKE) BUILD=$(R17_DIR)/plan_$(1) FLOW_CONFIG=flow_1.7/config.mk $(R17_LAYOUT_ARGS) \
  QPX_MEMORY_PLAN=$(1)
R17_PLAN_RESULTS = $(abspath $(R17_DIR))/plan_$(1)/flow/results/asap7/$(DESIGN)/base

.PHONY: release-1.7-trial
release-1.7-trial: $(R17_SOURCE)/design.json $(R17_PIN_DEF)
	$(call R17_PLAN_MAKE,split) BUILD=$(R17_DIR)/trial place timing $(abspath $(R17_DIR))/trial/flow/results/asap7/$(DESIGN)/base/5_1_grt.odb
	$(call R17_PLAN_MAKE,split) BUILD=$(R17_DIR)/trial unit-slack-place port-slack REPORT_DIR=$(abspath $(R17_DIR))/trial/reports

release-1.7-plan-%: $(R17_SOURCE)/design.json $(R17_PIN_DEF)
	$(call R17_PLAN_MAKE,$*) place timing $(call R17_PLAN_RESULTS,$*)/5_1_grt.odb
	$(call R17_PLAN_MAKE,$*) unit-slack-place port-slack REPORT_DIR=$(abspath $(R17_DIR))/plan_$*/reports \
	  REPORT_PLACE_DB=$(call R17_PLAN_RESULTS,$*)/3_place.odb

# Picture of a memory plan, placed
picture-1.7-plan-%: scripts/layout_picture.tcl
	rm -f runs/plan_$*_1.7.png
	env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(call R17_PLAN_RESULTS,$*)/3_place.def PICTURE_PNG=runs/plan_$*_1.7.png \
	  openroad -gui -no_init scripts/layout_picture.tcl > $(R17_DIR)/plan_$*/picture.log 2>&1
	@test -s runs/plan_$*_1.7.png

# Release layout
.PHONY: release-1.7 release-1.7-place release-1.7-equivalence release-1.7-reports release-1.7-outline \
  release-1.7-outline-fails handoff-1.7 picture-1.7
release-1.7-place: $(R17_SOURCE)/design.json $(R17_PIN_DEF)
	$(R17_MAKE) place timing

release-1.7: $(R17_SOURCE)/design.json $(R17_PIN_DEF)
	$(R17_MAKE) release-1.3-layout

release-1.7-equivalence: release-1.7
	$(R17_MAKE) equivalence release-1.3-proof

# Outline of the site
# The report must fail on release 1.6's portrait layout for its height
# and aspect, and on release 1.7's floorplan before the scan swap, whose
# plain flops are smaller than the scan flops, for its utilization.
release-1.7-outline: release-1.7
	$(R17_MAKE) outline-report $(R17_REPORT_INPUTS)

release-1.7-outline-fails: release-1.7 release-1.6
	rm -rf $(R17_DIR)/outline_1.6 $(R17_DIR)/outline_unswapped
	! $(R17_MAKE) outline-report REPORT_DIR=$(abspath $(R17_DIR))/outline_1.6 \
	  REPORT_FLOORPLAN_DEF=$(abspath $(R16_DIR))/final/$(DESIGN).def
	grep -x 'FAIL height 217.080 um, at most 173' $(R17_DIR)/outline_1.6/outline.rpt
	grep -x 'FAIL aspect 0.855:1 (width over height), landscape and at most 1.4:1' $(R17_DIR)/outline_1.6/outline.rpt
	! $(R17_MAKE) outline-report REPORT_DIR=$(abspath $(R17_DIR))/outline_unswapped \
	  REPORT_FLOORPLAN_DEF=$(R17_FLOW_RESULTS)/base/2_0_floorplan.def
	grep -E '^FAIL starting utilization' $(R17_DIR)/outline_unswapped/outline.rpt

# Reports
R17_REPORT_INPUTS = REPORT_DIR=$(abspath $(R17_DIR))/reports REPORT_DEF=$(abspath $(R17_DIR))/final/$(DESIGN).def \
  REPORT_NETLIST=$(abspath $(R17_DIR))/final/$(DESIGN).v REPORT_GDS=$(abspath $(R17_DIR))/final/$(DESIGN).gds \
  REPORT_SPEF_SLOW=$(R17_SPEF) REPORT_SPEF_FAST=$(R17_SPEF) REPORT_CHAINS=$(abspath $(R17_DIR))/chains/scan_chains.tsv \
  REPORT_FLOORPLAN_DEF=$(R17_FLOW_RESULTS)/base/2_floorplan.def HOLD_BUFFER_MAX=$(R16_HOLD_BUFFER_MAX) \
  REPORT_PLACE_DB=$(R17_FLOW_RESULTS)/base/3_place.odb CLOCK_SPACING_TRUNK_VIA= CLOCK_SPACING_VIA_SIGNAL=1 \
  WORKLOAD_SOURCES="$(addprefix $(abspath $(R17_SOURCE))/,rtl/qpx_pkg.sv tb/qpx_ref_model.sv tb/qpx_tb.sv)"
R17_SPEF = $(R17_FLOW_RESULTS)/$(R13_VARIANT)/6_final.spef

$(R17_DIR)/chains/scan_chains.tsv: $(R17_DIR)/final/$(DESIGN).def scripts/trace_chains.tcl
	@mkdir -p $(@D)
	env TRACE_LEFS="$(R16_LEFS)" TRACE_DEF=$< TRACE_CHAINS=$@.tmp TRACE_ORDER=$(@D)/scan_order.tsv \
	  TRACE_COUNT=$(SCAN_CHAIN_COUNT) $(call open_script,scripts/trace_chains.tcl,$(@D)/trace.log)
	@grep -E '^(PASS|FAIL) trace_chains' $(@D)/trace.log
	mv $@.tmp $@

release-1.7-reports: release-1.7 $(R17_DIR)/chains/scan_chains.tsv
	$(R17_MAKE) -k outline-report vt-mix clock-layer-report clock-tree-report eol-report idle-power scan-shift \
	  power-groups clock-spacing unit-slack unit-slack-place port-slack spare-report-run $(R17_REPORT_INPUTS)

# Hand-off views
# A new abstract, whose pins keep release 1.6's names, directions, layers,
# edges and order
handoff-1.7: release-1.7 $(R17_DIR)/chains/scan_chains.tsv handoff-1.6
	$(R17_MAKE) handoff-views $(R17_REPORT_INPUTS) HANDOFF_DIR=$(abspath $(BUILD))/handoff_1.7
	python3 scripts/compare_abstracts.py --order --reference $(BUILD)/handoff_1.6/$(DESIGN).lef \
	  --candidate $(BUILD)/handoff_1.7/$(DESIGN).lef > $(BUILD)/handoff_1.7/abstract_1.6.txt \
	  || { cat $(BUILD)/handoff_1.7/abstract_1.6.txt; exit 1; }
	@tail -n 1 $(BUILD)/handoff_1.7/abstract_1.6.txt

# Layout picture of release 1.7 with its spares marked
picture-1.7: release-1.7 scripts/layout_picture.tcl
	rm -f runs/layout_1.7.png
	env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(R17_DIR)/final/$(DESIGN).def PICTURE_PNG=runs/layout_1.7.png \
	  PICTURE_SPARES='spare_*' openroad -gui -no_init scripts/layout_picture.tcl > $(R17_DIR)/picture.log 2>&1
	@test -s runs/layout_1.7.png
