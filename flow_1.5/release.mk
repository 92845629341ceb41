# Release 1.5: the 1 GHz grade of release 1.4's function, a new layout in
# release 1.4's outline and pins
#
#   make constraints-1ghz        the 1 GHz constraints, generated from the 850 MHz ones
#   make constraints-1ghz-check  the committed 1 GHz constraints equal their generation
#   make release-1.5-trial       release 1.4's function placed at 1.000 ns with release 1.2's flow
#
# The release's own make runs the top-level Makefile again in a build folder
# of its own, as release 1.2's does.

R15_DIR := $(BUILD)/release_1.5
R15_THREADS := 7
R15_FUNC_SDC := constraints/$(DESIGN)_1ghz.func.sdc
R15_SHIFT_SDC := constraints/$(DESIGN)_1ghz.shift.sdc
R15_PERIOD_PS := 1000

.PHONY: constraints-1ghz constraints-1ghz-check release-1.5-trial release-1.5-trial-slack

# Constraints
# The core clock and the bounds of one core period change; every port budget
# in picoseconds, the uncertainty, the grade and the shift clocks stay.
R15_SDC_FUNC_ARGS := --source $(FUNC_SDC) --period $(R15_PERIOD_PS) --expect clock=1 max_delay=3
R15_SDC_SHIFT_ARGS := --source $(SHIFT_SDC) --period $(R15_PERIOD_PS) --expect clock=0 max_delay=2

constraints-1ghz: scripts/sdc_period.py
	python3 scripts/sdc_period.py $(R15_SDC_FUNC_ARGS) --out $(R15_FUNC_SDC)
	python3 scripts/sdc_period.py $(R15_SDC_SHIFT_ARGS) --out $(R15_SHIFT_SDC)

constraints-1ghz-check: scripts/sdc_period.py
	@mkdir -p $(R15_DIR)/constraints
	python3 scripts/sdc_period.py $(R15_SDC_FUNC_ARGS) --out $(R15_DIR)/constraints/func.sdc
	python3 scripts/sdc_period.py $(R15_SDC_SHIFT_ARGS) --out $(R15_DIR)/constraints/shift.sdc
	cmp $(R15_DIR)/constraints/func.sdc $(R15_FUNC_SDC)
	cmp $(R15_DIR)/constraints/shift.sdc $(R15_SHIFT_SDC)
	@echo "PASS constraints-1ghz: $(R15_FUNC_SDC) and $(R15_SHIFT_SDC) equal their generation"

# Trial
# Release 1.4's patched RTL, release 1.2's flow and hooks, the 1 GHz
# constraints, through placement.
R15_TRIAL_MAKE = $(R12_MAKE) BUILD=$(R15_DIR)/trial THREADS=$(R15_THREADS) FLOW_CONFIG=flow_1.5/trial.mk \
  RTL_FILES="$(R14_RTL_FILES)" FUNC_SDC=$(R15_FUNC_SDC) SHIFT_SDC=$(R15_SHIFT_SDC)

release-1.5-trial: $(R14_SOURCE)/design.json
	$(R15_TRIAL_MAKE) place timing

# Patched copy
# Release 1.1's and 1.4's patches come first, then the grade's RTL changes.
# The design description takes the copy's file names and the 1 GHz clock,
# which the testbench runs at.
R15_SOURCE := $(R15_DIR)/source
R15_PATCHES := $(R14_PATCHES) grade_1ghz/context_loop_steps.patch grade_1ghz/payload_gates.patch
R15_RTL_FILES = $(addprefix $(R15_SOURCE)/rtl/,$(notdir $(RTL_FILES)))

.PHONY: release-1.5-source release-1.5-rtl
release-1.5-source: $(R15_SOURCE)/design.json

$(R15_DIR)/stamps/source: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ --file $(RTL_FILES) $(sort $(wildcard tb/*.sv)) design.json $(R15_PATCHES)

$(R15_SOURCE)/design.json: $(R15_DIR)/stamps/source
	rm -rf $(R15_SOURCE)
	mkdir -p $(R15_SOURCE)
	cp -r rtl tb design.json $(R15_SOURCE)/
	for patch in $(R15_PATCHES); do patch -p1 -s -d $(R15_SOURCE) < $$patch || exit 1; done
	sed -i -e 's|"rtl/|"$(R15_SOURCE)/rtl/|' -e 's|"tb/|"$(R15_SOURCE)/tb/|' \
	  -e 's|"period_ns": 1.176|"period_ns": 1.0|' -e 's|"target_ns": 1.176|"target_ns": 1.0|' \
	  -e 's|"constraints/$(DESIGN).func.sdc"|"$(R15_FUNC_SDC)"|' $@
	test "$$(grep -c '"\(period\|target\)_ns": 1\.0\b' $@)" = 2

$(R15_RTL_FILES): $(R15_SOURCE)/design.json ;

# Sign-off of the patched RTL and testbench alone
R15_SIGNOFF_CONFIG := signoff/$(DESIGN)_r15.toml

release-1.5-rtl: $(R15_SOURCE)/design.json
	signoff run $(R15_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/r15_rtl

# Layout
# Release 1.2's make, hooks and settings, with the grade's configuration and
# floorplan, on the patched RTL and the 1 GHz constraints.
# The routed and filled layout goes to routed/, and release 1.3's spare stage
# runs on it as a flow variant of the grade's flow folder, whose results are
# the release's final/.
R15_MAKE = $(R12_MAKE) BUILD=$(R15_DIR) THREADS=$(R15_THREADS) FLOW_CONFIG=flow_1.5/config.mk \
  RTL_FILES="$(R15_RTL_FILES)" FUNC_SDC=$(R15_FUNC_SDC) SHIFT_SDC=$(R15_SHIFT_SDC) SIGNOFF_CONFIG=$(R15_SIGNOFF_CONFIG) \
  CORE_PERIOD_NS=1.0 CORE_PERIOD_PS=$(R15_PERIOD_PS) \
  FLOORPLAN_SCRIPT=flow_1.5/floorplan.tcl FLOW_HOOKS="$(FLOW_HOOKS) flow_1.2/scan_swap.tcl flow_1.5/floorplan.tcl" \
  FINAL_DIR=$(R15_DIR)/routed R13_DIR=$(abspath $(R15_DIR)) R13_INNER=1
R15_FLOW_RESULTS = $(abspath $(R15_DIR))/flow/results/asap7/$(DESIGN)

.PHONY: release-1.5 release-1.5-place release-1.5-routed release-1.5-equivalence release-1.5-reports handoff-1.5 \
  picture-1.5
release-1.5-place: $(R15_SOURCE)/design.json
	$(R15_MAKE) place timing

release-1.5-routed: $(R15_SOURCE)/design.json
	$(R15_MAKE) final

release-1.5: $(R15_SOURCE)/design.json
	$(R15_MAKE) release-1.3-layout

# Proofs of the synthesized, placed and final netlists against the patched RTL
release-1.5-equivalence: release-1.5
	$(R15_MAKE) equivalence release-1.3-proof

# Reports
# The chains are traced from the final layout, the workload is the patched
# testbench's at 1 GHz, and the tree's chain order is the grade's own.
R15_REPORT_INPUTS = REPORT_DIR=$(abspath $(R15_DIR))/reports REPORT_DEF=$(abspath $(R15_DIR))/final/$(DESIGN).def \
  REPORT_NETLIST=$(abspath $(R15_DIR))/final/$(DESIGN).v REPORT_GDS=$(abspath $(R15_DIR))/final/$(DESIGN).gds \
  REPORT_SPEF_SLOW=$(R15_SPEF) REPORT_SPEF_FAST=$(R15_SPEF) REPORT_CHAINS=$(abspath $(R15_DIR))/chains/scan_chains.tsv \
  REPORT_FLOORPLAN_DEF=$(R15_FLOW_RESULTS)/base/2_floorplan.def HOLD_BUFFER_MAX=$(R15_HOLD_BUFFER_MAX) \
  WORKLOAD_SOURCES="$(addprefix $(abspath $(R15_SOURCE))/,rtl/qpx_pkg.sv tb/qpx_ref_model.sv tb/qpx_tb.sv)"
R15_SPEF = $(R15_FLOW_RESULTS)/$(R13_VARIANT)/6_final.spef

# The plan's hold budget, twice release 1.2's 1,098 (specification, Release 1.5)
R15_HOLD_BUFFER_MAX := 2196

$(R15_DIR)/chains/scan_chains.tsv: $(R15_DIR)/final/$(DESIGN).def scripts/trace_chains.tcl
	@mkdir -p $(@D)
	env TRACE_LEFS="$(REPORT_LEFS)" TRACE_DEF=$< TRACE_CHAINS=$@.tmp TRACE_ORDER=$(@D)/scan_order.tsv \
	  TRACE_COUNT=$(SCAN_CHAIN_COUNT) $(call open_script,scripts/trace_chains.tcl,$(@D)/trace.log)
	@grep -E '^(PASS|FAIL) trace_chains' $(@D)/trace.log
	mv $@.tmp $@

release-1.5-reports: release-1.5 $(R15_DIR)/chains/scan_chains.tsv
	$(R15_MAKE) -k vt-mix clock-layer-report clock-tree-report eol-report idle-power scan-shift power-groups \
	  clock-spacing unit-slack spare-report-run $(R15_REPORT_INPUTS)

# Hand-off views, beside release 1.4's, whose abstract they must equal
handoff-1.5: release-1.5 $(R15_DIR)/chains/scan_chains.tsv handoff
	$(R15_MAKE) handoff-views $(R15_REPORT_INPUTS) HANDOFF_DIR=$(abspath $(BUILD))/handoff_1.5
	@mkdir -p $(BUILD)/handoff_1.5/checks
	@rm -f $(BUILD)/handoff_1.5/checks/abstract_1.4.pass
	if cmp -s $(BUILD)/handoff/$(DESIGN).lef $(BUILD)/handoff_1.5/$(DESIGN).lef; then \
	  echo "PASS abstract: $(BUILD)/handoff_1.5/$(DESIGN).lef equals release 1.4's"; \
	else \
	  diff $(BUILD)/handoff/$(DESIGN).lef $(BUILD)/handoff_1.5/$(DESIGN).lef | head -n 20; \
	  echo "FAIL abstract: $(BUILD)/handoff_1.5/$(DESIGN).lef differs from release 1.4's"; exit 1; \
	fi
	touch $(BUILD)/handoff_1.5/checks/abstract_1.4.pass

# Layout picture of release 1.5 with its spares marked
picture-1.5: release-1.5 scripts/layout_picture.tcl
	rm -f runs/layout_1.5.png
	env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(R15_DIR)/final/$(DESIGN).def PICTURE_PNG=runs/layout_1.5.png \
	  PICTURE_SPARES='spare_*' openroad -gui -no_init scripts/layout_picture.tcl > $(R15_DIR)/picture.log 2>&1
	@test -s runs/layout_1.5.png

# The patched testbench in the simulator, every run that the copy's design
# description lists, at 1 GHz, for CI beside sign-off's runs in Verilator
.PHONY: release-1.5-bench
release-1.5-bench: $(R15_SOURCE)/design.json
	$(MAKE) --no-print-directory -f tools/bench.mk bench BENCH_DESIGN=$(R15_SOURCE)/design.json \
	  BENCH_PERIOD=+period_ns=1.0 BENCH_BUILD=$(BUILD)/bench_1.5
