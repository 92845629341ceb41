# Implementation of qpx_engine on ASAP7, step by step in tools/README.rst

DESIGN := qpx_engine
THREADS ?= 8

ifeq ($(FLOW_HOME),)
  $(error FLOW_HOME must point at OpenROAD-flow-scripts' flow folder)
endif

BUILD ?= build
STAMPS := $(BUILD)/stamps
GRADE_DIR := $(BUILD)/grade
SYNTH_DIR := $(BUILD)/synth
FLOW_WORK := $(abspath $(BUILD))/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/$(DESIGN)/base
FLOW_LOGS := $(FLOW_WORK)/logs/asap7/$(DESIGN)/base
CHECK_DIR := $(BUILD)/checks

RTL_FILES := rtl/qpx_pkg.sv $(filter-out rtl/qpx_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC := constraints/$(DESIGN).func.sdc
SHIFT_SDC := constraints/$(DESIGN).shift.sdc
FLOW_CONFIG := flow/config.mk
FINAL_DIR := $(BUILD)/final
FLOORPLAN_SCRIPT := flow/floorplan.tcl

# Hooks and settings of the stages from scan stitching on. They are stamped
# at their own stage, and the early stamps leave them out.
PLACE_HOOKS := flow/scan_stitch.tcl
CTS_HOOKS := flow/cts.tcl flow/cts_repair.tcl
ROUTE_HOOKS := flow/route.tcl flow/route_check.tcl tools/net_layers.tcl
ECO_HOOKS := flow/eco.tcl
CTS_SETTINGS := CTS_ARGS PRE_CTS_TCL SKIP_CTS_REPAIR_TIMING POST_CTS_TCL QPX_FUNC_SDC SETUP_SLACK_MARGIN \
  HOLD_SLACK_MARGIN
ROUTE_SETTINGS := PRE_GLOBAL_ROUTE_TCL POST_GLOBAL_ROUTE_TCL GLOBAL_ROUTE_ARGS DETAILED_ROUTE_ARGS
ECO_SETTINGS := PRE_FILLCELL_TCL ECO_SETUP_MARGIN ECO_HOLD_MARGIN FILL_CELLS
LATE_SETTINGS := $(CTS_SETTINGS) $(ROUTE_SETTINGS) $(ECO_SETTINGS)
empty :=
space := $(empty) $(empty)
FLOW_HOOKS := $(filter-out $(PLACE_HOOKS) $(CTS_HOOKS) $(ROUTE_HOOKS) $(ECO_HOOKS),$(sort $(wildcard flow/*.tcl)))

GRADE_TCL := $(GRADE_DIR)/$(DESIGN).grade.tcl
GRADE_MK := $(GRADE_DIR)/grade.mk
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v

# The constraints find the grade here. Sign-off, which reads them from the
# project root, finds it under build/ without the variable.
export QPX_GRADE := $(abspath $(GRADE_TCL))
export QPX_GRADE_MK := $(abspath $(GRADE_MK))

.PHONY: all synth floorplan place repair flow-ci timing equivalence ci signoff-rtl signoff-early xcheck picture clean FORCE
all: place

# Flow settings
# Libraries, LEFs and platform values come from the flow's own configuration,
# read once into a make fragment.
FLOW_VARIABLES := SLOW_LIB_FILES FAST_LIB_FILES TECH_LEF SC_LEF ADDITIONAL_LEFS PLATFORM_DIR \
  PLACE_SITE MAKE_TRACKS FLOORPLAN_DEF $(LATE_SETTINGS)
ORFS = env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) NUM_CORES=$(THREADS) \
  QPX_SCAN_FREE=1 $(FLOW_TOOL_VARIABLES)

$(BUILD)/flow/variables.mk: $(FLOW_CONFIG) Makefile
	@mkdir -p $(@D)
	$(ORFS) -s $(addprefix print-,$(FLOW_VARIABLES)) | sed -n 's/^\([A-Z_]*\): /\1 := /p' > $@.tmp
	@test $$(wc -l < $@.tmp) -eq $(words $(FLOW_VARIABLES)) || { echo "flow variables incomplete"; exit 1; }
	mv $@.tmp $@

ifeq ($(filter clean,$(MAKECMDGOALS)),)
  include $(BUILD)/flow/variables.mk
endif

# Tool commands and their rules
include tools/flow.mk

SYNTH_LIBS = $(SLOW_LIB_FILES)
SYNTH_LEFS = $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)
STAMP = python3 scripts/stamp.py

# Grade
# Generated from the installed kit on every run. The files change only with
# their content, so nothing downstream reruns for a new date.
$(GRADE_TCL) $(GRADE_MK) &: FORCE
	python3 scripts/grade.py --slow $(SLOW_LIB_FILES) --fast $(FAST_LIB_FILES) --tcl $(GRADE_TCL) --mk $(GRADE_MK)

# Stage stamps
# Each stamp holds the sha256 of its stage's inputs and changes only with them,
# so a stage reruns when an input's content changes, not its date.
$(STAMPS)/synth: FORCE $(GRADE_TCL)
	@$(STAMP) $@ --file $(RTL_FILES) $(FUNC_SDC) $(GRADE_TCL) $(SYNTH_SCRIPT) $(SYNTH_LIBS) $(SYNTH_LEFS) \
	  --value threads=$(THREADS)

$(STAMPS)/import: FORCE $(SYNTH_NETLIST) $(GRADE_MK)
	@mkdir -p $(STAMPS)
	@grep -v -E '^[[:space:]]*(#|$$)|^export ($(subst $(space),|,$(strip $(LATE_SETTINGS)))) ' $(FLOW_CONFIG) \
	  > $(STAMPS)/config.early.mk || true
	@$(STAMP) $@ --file $(SYNTH_NETLIST) $(FUNC_SDC) $(GRADE_TCL) $(GRADE_MK) $(STAMPS)/config.early.mk \
	  Makefile tools/flow.mk --value threads=$(THREADS)

$(STAMPS)/floorplan: FORCE $(STAMPS)/import
	@$(STAMP) $@ --file $(STAMPS)/import $(FLOW_HOOKS)

$(STAMPS)/global_place: FORCE $(STAMPS)/floorplan
	@$(STAMP) $@ --file $(STAMPS)/floorplan

$(STAMPS)/place: FORCE $(STAMPS)/global_place
	@$(STAMP) $@ --file $(STAMPS)/global_place $(PLACE_HOOKS)

# $(call settings,NAMES): the flow's values of these variables, for a stamp
settings = $(foreach name,$(1),'$(name)=$($(name))')

$(STAMPS)/cts: FORCE $(STAMPS)/place
	@$(STAMP) $@ --file $(STAMPS)/place $(CTS_HOOKS) --value $(call settings,$(CTS_SETTINGS))

$(STAMPS)/global_route: FORCE $(STAMPS)/cts
	@$(STAMP) $@ --file $(STAMPS)/cts $(ROUTE_HOOKS) --value $(call settings,$(ROUTE_SETTINGS))

$(STAMPS)/detail_route: FORCE $(STAMPS)/global_route
	@$(STAMP) $@ --file $(STAMPS)/global_route

$(STAMPS)/eco: FORCE $(STAMPS)/detail_route
	@$(STAMP) $@ --file $(STAMPS)/detail_route $(ECO_HOOKS) --value $(call settings,$(ECO_SETTINGS))

$(STAMPS)/final: FORCE $(STAMPS)/eco
	@$(STAMP) $@ --file $(STAMPS)/eco

# Synthesis
synth: $(SYNTH_NETLIST) $(SYNTH_DIR)/counts.txt

MEMORY_MACRO ?= fakeram_256x128

$(SYNTH_DIR)/counts.txt: $(SYNTH_NETLIST) scripts/netlist_stats.py
	python3 scripts/netlist_stats.py $< --macro $(MEMORY_MACRO) > $@

# Layout
# The flow's do- targets run its stages unconditionally, and the stamps above
# decide which of them are due.
$(FLOW_RESULTS)/1_synth.odb: $(STAMPS)/import
	@mkdir -p $(FLOW_RESULTS)
	rm -f $(FLOW_RESULTS)/1_synth.odb $(FLOW_RESULTS)/1_synth.sdc
	cp $(SYNTH_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc synth

floorplan: $(FLOW_RESULTS)/2_floorplan.def

$(FLOW_RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan $(FLOW_RESULTS)/1_synth.odb
	rm -f $(FLOW_RESULTS)/2_*
	@mkdir -p $(FLOW_LOGS)
	env RESULTS_DIR=$(FLOW_RESULTS) PLATFORM_DIR=$(PLATFORM_DIR) PLACE_SITE=$(PLACE_SITE) \
	  MAKE_TRACKS=$(MAKE_TRACKS) FLOORPLAN_DEF=$(FLOORPLAN_DEF) \
	  $(call layout_script,$(FLOORPLAN_SCRIPT),$(FLOW_LOGS)/2_0_floorplan.log)
	$(ORFS) do-floorplan

$(FLOW_RESULTS)/3_3_place_gp.odb: $(STAMPS)/global_place $(FLOW_RESULTS)/2_floorplan.odb
	rm -f $(FLOW_RESULTS)/3_*
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

place: $(FLOW_RESULTS)/3_place.def $(FLOW_RESULTS)/3_place.v

$(FLOW_RESULTS)/3_place.odb: $(STAMPS)/place $(FLOW_RESULTS)/3_3_place_gp.odb
	rm -f $(FLOW_RESULTS)/3_4_* $(FLOW_RESULTS)/3_5_* $(FLOW_RESULTS)/3_place.*
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Databases as DEF and Verilog, for the open tools and the equivalence check
$(FLOW_RESULTS)/%.def $(FLOW_RESULTS)/%.v &: $(FLOW_RESULTS)/%.odb scripts/export_db.tcl
	EXPORT_DB=$< EXPORT_DEF=$(FLOW_RESULTS)/$*.def EXPORT_VERILOG=$(FLOW_RESULTS)/$*.v \
	  $(call layout_script,scripts/export_db.tcl,$(FLOW_LOGS)/$*.export.log)

# Clock tree
# The flow's own step builds the tree, and the hooks set it up and repair
# timing behind it. Scan chains are stitched in the place step before.
cts: $(FLOW_RESULTS)/4_cts.odb

$(FLOW_RESULTS)/4_cts.odb: $(STAMPS)/cts $(FLOW_RESULTS)/3_place.odb
	rm -f $(FLOW_RESULTS)/4_*
	$(ORFS) do-4_1_cts do-4_cts

# Routing
# Global routing is judged on its own before the detailed route starts: the
# hook stops the step on overflow.
route: $(FLOW_RESULTS)/5_2_route.odb

$(FLOW_RESULTS)/5_1_grt.odb: $(STAMPS)/global_route $(FLOW_RESULTS)/4_cts.odb
	rm -f $(FLOW_RESULTS)/5_* $(FLOW_RESULTS)/route.guide
	$(ORFS) do-5_1_grt

$(FLOW_RESULTS)/5_2_route.odb: $(STAMPS)/detail_route $(FLOW_RESULTS)/5_1_grt.odb
	rm -f $(FLOW_RESULTS)/5_2_* $(FLOW_RESULTS)/5_3_* $(FLOW_RESULTS)/5_route.*
	$(ORFS) do-5_2_route

# Timing repair and filler cells
# The repair script runs on the routed database ahead of the filler cells, in
# the flow's fill step.
repair: $(FLOW_RESULTS)/5_route.odb

$(FLOW_RESULTS)/5_route.odb: $(STAMPS)/eco $(FLOW_RESULTS)/5_2_route.odb
	rm -f $(FLOW_RESULTS)/5_3_* $(FLOW_RESULTS)/5_route.*
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

# Final stage and GDS
# The final report writes the DEF and netlist before extraction, and
# KLayout merges the GDS from that DEF. Sign-off reads the copies in final/.
final: $(FINAL_DIR)/$(DESIGN).def $(FINAL_DIR)/$(DESIGN).v $(FINAL_DIR)/$(DESIGN).gds
gds: $(FINAL_DIR)/$(DESIGN).gds

$(FLOW_RESULTS)/6_final.odb: $(STAMPS)/final $(FLOW_RESULTS)/5_route.odb
	rm -f $(FLOW_RESULTS)/6_*
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.odb
	rm -f $@
	$(ORFS) do-gds

$(FINAL_DIR)/$(DESIGN).%: $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $(FLOW_RESULTS)/6_final.$* $@

# Checks of the placed block
# Constraints are checked as the flow reads them (scan enable free) and as
# sign-off reads each mode.
flow-ci: $(SYNTH_DIR)/counts.txt $(CHECK_DIR)/func_flow.pass $(CHECK_DIR)/func_signoff.pass $(CHECK_DIR)/shift.pass \
  $(CHECK_DIR)/floorplan.pass timing

$(CHECK_DIR)/func_flow.pass: CHECK_SDC = $(FUNC_SDC)
$(CHECK_DIR)/func_flow.pass: CHECK_SCAN = QPX_SCAN_FREE=1
$(CHECK_DIR)/func_signoff.pass: CHECK_SDC = $(FUNC_SDC)
$(CHECK_DIR)/shift.pass: CHECK_SDC = $(SHIFT_SDC)
$(CHECK_DIR)/shift.pass: CHECK_SCAN = CHECK_SHIFT=1

$(CHECK_DIR)/%.pass: $(FLOW_RESULTS)/3_place.odb $(FUNC_SDC) $(SHIFT_SDC) $(GRADE_TCL) scripts/check_flow.tcl
	@mkdir -p $(@D)
	@rm -f $@
	env $(CHECK_SCAN) CHECK_DB=$< CHECK_SDC=$(CHECK_SDC) CHECK_LIBS="$(SLOW_LIB_FILES)" \
	  $(call layout_script,scripts/check_flow.tcl,$(CHECK_DIR)/$*.log)
	@grep -E '^(PASS|FAIL) ' $(CHECK_DIR)/$*.log
	touch $@

# The floorplan check reads DEFs in OpenROAD
$(CHECK_DIR)/floorplan.pass: $(FLOW_RESULTS)/2_floorplan.def $(FLOW_RESULTS)/3_place.def scripts/check_floorplan.tcl
	@mkdir -p $(@D)
	@rm -f $@
	CHECK_FLOORPLAN_DEF=$(FLOW_RESULTS)/2_floorplan.def CHECK_PLACED_DEF=$(FLOW_RESULTS)/3_place.def \
	  CHECK_CONFIG=$(FLOW_CONFIG) openroad -no_init -exit scripts/check_floorplan.tcl > $(CHECK_DIR)/floorplan.log 2>&1 \
	  || { grep -E '^FAIL|rror' $(CHECK_DIR)/floorplan.log; exit 1; }
	@grep -c '^PASS ' $(CHECK_DIR)/floorplan.log | sed 's/$$/ floorplan checks passed/'
	touch $@

# Timing at each corner, with the sign-off view of the functional mode
timing: $(CHECK_DIR)/place_timing_slow.rpt $(CHECK_DIR)/place_timing_fast.rpt

$(CHECK_DIR)/place_timing_slow.rpt: TIMING_LIBS = $(SLOW_LIB_FILES)
$(CHECK_DIR)/place_timing_fast.rpt: TIMING_LIBS = $(FAST_LIB_FILES)

$(CHECK_DIR)/place_timing_%.rpt: $(FLOW_RESULTS)/3_place.odb $(FUNC_SDC) $(GRADE_TCL) scripts/report_timing.tcl
	@mkdir -p $(@D)
	env TIMING_DB=$< TIMING_SDC=$(FUNC_SDC) TIMING_LIBS="$(TIMING_LIBS)" TIMING_RC=$(PLATFORM_DIR)/setRC.tcl \
	  $(call layout_script,scripts/report_timing.tcl,$@)
	@echo "$* corner:"; grep -E '^(wns|tns|hold_wns|hold_tns|setup_violations) ' $@

# Equivalence
equivalence: $(EQUIVALENCE_PASSES)

# Continuous integration
# Each step runs even when an earlier one failed, and the summary line counts
# them. Sign-off checks the lock, the testbench, coverage and mutants on the
# RTL, and the placed block's constraints and taps (--early). The ECO's
# patched copy of the RTL and testbench gets the same checks of its own, and
# release 1.2 the same flow checks and proofs as release 1.0. Release 1.5's
# generated constraints must equal their generation, and its patched RTL
# gets sign-off's RTL checks and its testbench runs in the simulator, and so
# do release 1.6's, whose memory wrapper gets its word-map test too, release
# 1.7's, with its testbench patch, and those of releases 1.8 and 1.9, whose
# reset tests must fail on the RTL of releases 1.7 and 1.4.
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
CI_STEPS := signoff-rtl flow-ci equivalence signoff-early xcheck eco-signoff-rtl release-1.2-ci release-1.2-equivalence \
  release-1.3-ci release-1.3-equivalence release-1.4-ci release-1.4-equivalence release-1.4-rtl \
  constraints-1ghz-check release-1.5-rtl release-1.5-bench release-1.6-rtl release-1.6-bench release-1.6-word-map \
  release-1.7-rtl release-1.7-bench memory-clock release-1.8-rtl release-1.8-bench reset-ports \
  release-1.9-rtl release-1.9-bench reset-ports-850

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "FAILED: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

signoff-rtl:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/rtl

signoff-early: $(FLOW_RESULTS)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $< --out $(BUILD)/signoff/early

xcheck:
	$(MAKE) --no-print-directory -f tools/bench.mk xcheck BENCH_BUILD=$(BUILD)/bench

# Reports, hand-off views and the sign-off run
include scripts/reports.mk

# Functional ECOs on the released layout
include eco/eco.mk

# Release 1.2, a new layout of the release 1.1 function
include flow_1.2/release.mk

# Release 1.3: spare cells in the release 1.2 layout
include flow_1.3/release.mk

# Release 1.4: a metal-only fix on the release 1.3 layout
include flow_1.4/release.mk

# Release 1.5: the 1 GHz grade of release 1.4's function
include flow_1.5/release.mk

# Release 1.6, release 1.5's function with one 256x256 memory per context bank
include flow_1.6/release.mk

# Release 1.7, release 1.6 in a landscape site at most 173 um tall
include flow_1.7/release.mk

# Release 1.8, release 1.7 with ports that take no transfer during their reset
include flow_1.8/release.mk

# Release 1.9, release 1.4 with ports that take no transfer during their reset
include flow_1.9/release.mk

# Die windows that the sign-off design-rule draws covered
include scripts/drc_coverage.mk

# Layout picture for the README, committed under runs/
picture: $(BUILD)/final/$(DESIGN).def scripts/layout_picture.tcl
	rm -f runs/layout.png
	env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=runs/layout.png \
	  openroad -gui -no_init scripts/layout_picture.tcl > $(BUILD)/picture.log 2>&1
	@test -s runs/layout.png

# Model checks, outside CI
include model/model.mk

clean:
	rm -rf $(STAMPS) $(GRADE_DIR) $(SYNTH_DIR) $(BUILD)/flow $(CHECK_DIR) $(EQUIVALENCE_DIR) $(FINAL_DIR) $(BUILD)/eco

.DELETE_ON_ERROR:
