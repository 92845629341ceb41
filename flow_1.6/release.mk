# Release 1.6: release 1.5's function with one 256x256 memory per context
# bank, a new layout in release 1.5's outline and pins
#
#   make release-1.6-trial       release 1.5's flow with the new memory and the first floorplan, placed
#   make release-1.6-plan-facing, release-1.6-plan-outward   a memory plan through global routing
#   make release-1.6             the release's layout to GDS with release 1.3's spares
#   make release-1.6-word-map    the wrapper's word map in both simulators
#
# The release's own make runs the top-level Makefile again in a build folder
# of its own, as release 1.5's does.

R16_DIR := $(BUILD)/release_1.6
R16_THREADS := 7
R16_MEMORY := fakeram7_256x256
R16_MEMORY_MODEL := sim/$(R16_MEMORY).sv
R16_SIGNOFF_CONFIG := signoff/$(DESIGN)_r16.toml

# Patched copy
# Release 1.5's copy with the memory change and the directed test of the
# step look-ahead. The design description names the new macro.
R16_SOURCE := $(R16_DIR)/source
R16_PATCHES := pair_word/one_memory_per_bank.patch pair_word/read_steps_test.patch
R16_RTL_FILES = $(addprefix $(R16_SOURCE)/rtl/,$(notdir $(RTL_FILES)))

.PHONY: release-1.6-source release-1.6-rtl release-1.6-bench release-1.6-word-map
release-1.6-source: $(R16_SOURCE)/design.json

$(R16_DIR)/stamps/source: FORCE $(R15_SOURCE)/design.json
	@mkdir -p $(@D)
	@$(STAMP) $@ --file $(R15_SOURCE)/design.json $(R15_RTL_FILES) $(R16_PATCHES)

$(R16_SOURCE)/design.json: $(R16_DIR)/stamps/source
	rm -rf $(R16_SOURCE)
	mkdir -p $(R16_SOURCE)
	cp -r $(R15_SOURCE)/rtl $(R15_SOURCE)/tb $(R15_SOURCE)/design.json $(R16_SOURCE)/
	for patch in $(R16_PATCHES); do patch -p1 -s -d $(R16_SOURCE) < $$patch || exit 1; done
	sed -i -e 's|"$(R15_SOURCE)/|"$(R16_SOURCE)/|' -e 's|"fakeram_256x128"|"$(R16_MEMORY)"|' $@
	test "$$(grep -c '"$(R16_MEMORY)"' $@)" = 1

$(R16_RTL_FILES): $(R16_SOURCE)/design.json ;

# Grade
# The 1 GHz constraints read the grade that QPX_GRADE names. The shared grade
# derates the 256x128 as the macro with a typical view only, so sign-off of
# release 1.6 reads the derivative's own grade, which derates the 256x256.
R16_GRADE := $(abspath $(R16_DIR))/grade/$(DESIGN).grade.tcl

.PHONY: release-1.6-grade
release-1.6-grade:
	$(R16_MAKE) $(R16_DIR)/grade/$(DESIGN).grade.tcl

# Sign-off of the patched RTL and testbench alone
release-1.6-rtl: $(R16_SOURCE)/design.json release-1.6-grade
	env QPX_GRADE=$(R16_GRADE) signoff run $(R16_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants \
	  --out $(BUILD)/signoff/r16_rtl

# The step look-ahead test on release 1.5's RTL
# Release 1.5's copy with the test patch alone, and the run that holds the
# test in both simulators. The bench of sign-off takes twelve runs at most,
# so the test runs inside the translate run.
R16_T3_SOURCE := $(R16_DIR)/source_1.5

.PHONY: release-1.6-t3-on-1.5
$(R16_T3_SOURCE)/design.json: $(R16_DIR)/stamps/source
	rm -rf $(R16_T3_SOURCE)
	mkdir -p $(R16_T3_SOURCE)
	cp -r $(R15_SOURCE)/rtl $(R15_SOURCE)/tb $(R15_SOURCE)/design.json $(R16_T3_SOURCE)/
	patch -p1 -s -d $(R16_T3_SOURCE) < pair_word/read_steps_test.patch
	sed -i -e 's|"$(R15_SOURCE)/|"$(R16_T3_SOURCE)/|' $@

release-1.6-t3-on-1.5: $(R16_T3_SOURCE)/design.json
	$(MAKE) --no-print-directory -f tools/bench.mk bench-poppy-translate bench-verilator-translate \
	  BENCH_DESIGN=$(R16_T3_SOURCE)/design.json BENCH_PERIOD=+period_ns=1.0 BENCH_BUILD=$(BUILD)/bench_1.6_t3

# The word map of the memory wrapper, in both simulators
release-1.6-word-map: $(R16_SOURCE)/design.json
	$(MAKE) --no-print-directory -f tools/bench.mk word-map WORD_MAP_RTL=$(R16_SOURCE)/rtl BENCH_BUILD=$(BUILD)/bench_1.6

# The patched testbench in the simulator, every run of the copy, at 1 GHz
release-1.6-bench: $(R16_SOURCE)/design.json
	$(MAKE) --no-print-directory -f tools/bench.mk bench BENCH_DESIGN=$(R16_SOURCE)/design.json \
	  BENCH_PERIOD=+period_ns=1.0 BENCH_BUILD=$(BUILD)/bench_1.6 MEMORY_MODEL=$(R16_MEMORY_MODEL)

# Layout
# Release 1.5's make, hooks and settings with the derivative's configuration,
# floorplan and power grid. The pins come from release 1.5's layout.
R16_PIN_DEF = $(abspath $(R15_DIR))/final/$(DESIGN).def
R16_LAYOUT_ARGS = THREADS=$(R16_THREADS) RTL_FILES="$(R16_RTL_FILES)" FUNC_SDC=$(R15_FUNC_SDC) \
  SHIFT_SDC=$(R15_SHIFT_SDC) SIGNOFF_CONFIG=$(R16_SIGNOFF_CONFIG) CORE_PERIOD_NS=1.0 CORE_PERIOD_PS=$(R15_PERIOD_PS) \
  FLOORPLAN_SCRIPT=flow_1.6/floorplan.tcl QPX_PIN_DEF=$(R16_PIN_DEF) MEMORY_MACRO=$(R16_MEMORY) \
  MEMORY_MODEL=$(R16_MEMORY_MODEL) PORT_EDGE_MAX_UM=10 \
  ECO_HOOKS="$(ECO_HOOKS) flow_1.2/eco.tcl flow_1.2/delay_cells.tcl flow_1.2/port_buffers.tcl tools/repair_options.tcl \
    flow_1.6/eco.tcl" \
  FLOW_HOOKS="$(FLOW_HOOKS) flow_1.2/scan_swap.tcl flow_1.6/floorplan.tcl flow_1.6/pdn.tcl flow_1.6/link_regions.tcl \
    scripts/port_flops.tcl $(R16_PIN_DEF)"
# The facing plan had the better slack, wire and congestion of the two
# (runs r39 and r40).
R16_MEMORY_PLAN := facing
R16_MAKE = $(R12_MAKE) BUILD=$(R16_DIR) FLOW_CONFIG=flow_1.6/config.mk $(R16_LAYOUT_ARGS) QPX_MEMORY_PLAN=$(R16_MEMORY_PLAN) \
  FINAL_DIR=$(R16_DIR)/routed R13_DIR=$(abspath $(R16_DIR)) R13_INNER=1
R16_FLOW_RESULTS = $(abspath $(R16_DIR))/flow/results/asap7/$(DESIGN)

$(R16_PIN_DEF): $(R15_SOURCE)/design.json
	$(MAKE) --no-print-directory release-1.5

# Trial and memory plans
# The trial places release 1.5's flow with the new memory in the first
# floorplan. Each plan then runs in a folder of its own through global
# routing, where the plans are judged.
R16_PLAN_MAKE = $(R12_MAKE) BUILD=$(R16_DIR)/plan_$(1) FLOW_CONFIG=flow_1.6/config.mk $(R16_LAYOUT_ARGS) \
  QPX_MEMORY_PLAN=$(1)
R16_PLAN_RESULTS = $(abspath $(R16_DIR))/plan_$(1)/flow/results/asap7/$(DESIGN)/base

.PHONY: release-1.6-trial
release-1.6-trial: $(R16_SOURCE)/design.json $(R16_PIN_DEF)
	$(call R16_PLAN_MAKE,facing) BUILD=$(R16_DIR)/trial place timing $(abspath $(R16_DIR))/trial/flow/results/asap7/$(DESIGN)/base/5_1_grt.odb
	$(call R16_PLAN_MAKE,facing) BUILD=$(R16_DIR)/trial unit-slack-place port-slack REPORT_DIR=$(abspath $(R16_DIR))/trial/reports

release-1.6-plan-%: $(R16_SOURCE)/design.json $(R16_PIN_DEF)
	$(call R16_PLAN_MAKE,$*) place timing $(call R16_PLAN_RESULTS,$*)/5_1_grt.odb
	$(call R16_PLAN_MAKE,$*) unit-slack-place port-slack REPORT_DIR=$(abspath $(R16_DIR))/plan_$*/reports \
	  REPORT_PLACE_DB=$(call R16_PLAN_RESULTS,$*)/3_place.odb

# Release layout
.PHONY: release-1.6 release-1.6-place release-1.6-equivalence release-1.6-reports handoff-1.6 picture-1.6
release-1.6-place: $(R16_SOURCE)/design.json $(R16_PIN_DEF)
	$(R16_MAKE) place timing

release-1.6: $(R16_SOURCE)/design.json $(R16_PIN_DEF)
	$(R16_MAKE) release-1.3-layout

release-1.6-equivalence: release-1.6
	$(R16_MAKE) equivalence release-1.3-proof

# Reports
# As release 1.5's, on the derivative's layout and patched testbench
R16_REPORT_INPUTS = REPORT_DIR=$(abspath $(R16_DIR))/reports REPORT_DEF=$(abspath $(R16_DIR))/final/$(DESIGN).def \
  REPORT_NETLIST=$(abspath $(R16_DIR))/final/$(DESIGN).v REPORT_GDS=$(abspath $(R16_DIR))/final/$(DESIGN).gds \
  REPORT_SPEF_SLOW=$(R16_SPEF) REPORT_SPEF_FAST=$(R16_SPEF) REPORT_CHAINS=$(abspath $(R16_DIR))/chains/scan_chains.tsv \
  REPORT_FLOORPLAN_DEF=$(R16_FLOW_RESULTS)/base/2_floorplan.def HOLD_BUFFER_MAX=$(R16_HOLD_BUFFER_MAX) \
  REPORT_PLACE_DB=$(R16_FLOW_RESULTS)/base/3_place.odb CLOCK_SPACING_VIA_SIGNAL=1 \
  WORKLOAD_SOURCES="$(addprefix $(abspath $(R16_SOURCE))/,rtl/qpx_pkg.sv tb/qpx_ref_model.sv tb/qpx_tb.sv)"
R16_SPEF = $(R16_FLOW_RESULTS)/$(R13_VARIANT)/6_final.spef

# The plan's hold budget (specification, Release 1.6)
R16_HOLD_BUFFER_MAX := 2196

R16_LEFS = $(filter-out %/fakeram_256x128.lef,$(REPORT_LEFS)) $(PLATFORM_DIR)/lef/$(R16_MEMORY).lef

$(R16_DIR)/chains/scan_chains.tsv: $(R16_DIR)/final/$(DESIGN).def scripts/trace_chains.tcl
	@mkdir -p $(@D)
	env TRACE_LEFS="$(R16_LEFS)" TRACE_DEF=$< TRACE_CHAINS=$@.tmp TRACE_ORDER=$(@D)/scan_order.tsv \
	  TRACE_COUNT=$(SCAN_CHAIN_COUNT) $(call open_script,scripts/trace_chains.tcl,$(@D)/trace.log)
	@grep -E '^(PASS|FAIL) trace_chains' $(@D)/trace.log
	mv $@.tmp $@

release-1.6-reports: release-1.6 $(R16_DIR)/chains/scan_chains.tsv
	$(R16_MAKE) -k vt-mix clock-layer-report clock-tree-report eol-report idle-power scan-shift power-groups \
	  clock-spacing unit-slack unit-slack-place port-slack spare-report-run $(R16_REPORT_INPUTS)

# Hand-off views, beside release 1.5's, whose abstract pins and outline they
# must keep. Release 1.5's abstract is written here if its views are not.
handoff-1.6: release-1.6 $(R16_DIR)/chains/scan_chains.tsv
	$(R15_MAKE) $(abspath $(BUILD))/handoff_1.5/$(DESIGN).lef $(R15_REPORT_INPUTS) HANDOFF_DIR=$(abspath $(BUILD))/handoff_1.5
	$(R16_MAKE) handoff-views $(R16_REPORT_INPUTS) HANDOFF_DIR=$(abspath $(BUILD))/handoff_1.6
	python3 scripts/compare_abstracts.py --reference $(BUILD)/handoff_1.5/$(DESIGN).lef \
	  --candidate $(BUILD)/handoff_1.6/$(DESIGN).lef > $(BUILD)/handoff_1.6/abstract_1.5.txt \
	  || { cat $(BUILD)/handoff_1.6/abstract_1.5.txt; exit 1; }
	@tail -n 1 $(BUILD)/handoff_1.6/abstract_1.5.txt

# Layout picture of release 1.6 with its spares marked
picture-1.6: release-1.6 scripts/layout_picture.tcl
	rm -f runs/layout_1.6.png
	env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(R16_DIR)/final/$(DESIGN).def PICTURE_PNG=runs/layout_1.6.png \
	  PICTURE_SPARES='spare_*' openroad -gui -no_init scripts/layout_picture.tcl > $(R16_DIR)/picture.log 2>&1
	@test -s runs/layout_1.6.png
