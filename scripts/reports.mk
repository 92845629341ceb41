# Reports of the routed block, its hand-off views and the sign-off run
#
#   make vt-mix utilization clock-layer-report clock-tree-report eol-report idle-power scan-shift
#   make clock-spacing
#   make unit-slack unit-slack-place
#   make handoff-views
#   make signoff
#
# Each report ends in a PASS or FAIL line per figure, and its target fails on
# a FAIL, a crash or a missing verdict. REPORT_DEF and the other inputs below
# may be pointed at another layout on the command line, as eco/eco.mk does
# for the ECO's layout and the views of each release.

REPORT_DIR := $(BUILD)/reports
POWER_DIR := $(REPORT_DIR)/power
SCAN_DIR := $(REPORT_DIR)/scan
SIM_CELL_DIR := $(REPORT_DIR)/cells
HANDOFF_DIR := $(BUILD)/handoff

REPORT_DEF ?= $(FINAL_DIR)/$(DESIGN).def
REPORT_NETLIST ?= $(FINAL_DIR)/$(DESIGN).v
REPORT_GDS ?= $(FINAL_DIR)/$(DESIGN).gds
REPORT_FLOORPLAN_DEF ?= $(FLOW_RESULTS)/2_floorplan.def
REPORT_PLACE_DB ?= $(FLOW_RESULTS)/3_place.odb
REPORT_CHAINS ?= $(FLOW_RESULTS)/scan_chains.tsv
# ASAP7 has one set of extraction rules, so the flow's single SPEF serves
# both corners.
REPORT_SPEF_SLOW ?= $(FLOW_RESULTS)/6_final.spef
REPORT_SPEF_FAST ?= $(FLOW_RESULTS)/6_final.spef

$(FLOW_RESULTS)/6_final.spef: $(FLOW_RESULTS)/6_final.odb ;
$(FLOW_RESULTS)/scan_chains.tsv: $(FLOW_RESULTS)/3_place.odb ;

REPORT_LEFS = $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)

# Constraints and core period of the grade. A grade's make gives its own
# FUNC_SDC, SHIFT_SDC and period, and its views and reports read them.
SDC_STEM = $(patsubst %.func.sdc,%,$(FUNC_SDC))
CORE_PERIOD_NS ?= 1.176
CORE_PERIOD_PS ?= 1176
TYPICAL_LIB_FILES = $(subst _SS_,_TT_,$(SLOW_LIB_FILES))

# $(call report_verdict,LOG): the log's verdict lines, failing on a FAIL or without a PASS
report_verdict = grep -E '^(PASS|FAIL) ' $(1) || { tail -n 20 $(1); echo "no verdict in $(1)"; exit 1; }; \
  ! grep -q '^FAIL ' $(1)

# $(call open_script,SCRIPT,LOG): a Tcl script in OpenROAD, its output in LOG
open_script = openroad -no_init -threads $(THREADS) -exit $(1) > $(2) 2>&1 \
  || { grep -E '^FAIL |rror' $(2) || tail -n 20 $(2); echo "failed: $(1), see $(2)"; exit 1; }

.PHONY: reports port-slack outline-report vt-mix utilization clock-layer-report clock-tree-report eol-report idle-power power-groups scan-shift \
  unit-slack unit-slack-place handoff-views \
  signoff clean-reports
reports: vt-mix utilization clock-layer-report clock-tree-report eol-report idle-power scan-shift

# Threshold-voltage mix of the final layout
SLVT_MAX_PCT := 32

vt-mix: $(REPORT_DIR)/vt_mix.pass

$(REPORT_DIR)/vt_mix.pass: $(REPORT_DEF) scripts/report_vt_mix.tcl
	@mkdir -p $(@D)
	@rm -f $@
	REPORT_LEFS="$(REPORT_LEFS)" REPORT_DEF=$(REPORT_DEF) REPORT_SLVT_MAX_PCT=$(SLVT_MAX_PCT) \
	  $(call open_script,scripts/report_vt_mix.tcl,$(REPORT_DIR)/vt_mix.rpt)
	@$(call report_verdict,$(REPORT_DIR)/vt_mix.rpt)
	touch $@

# Starting utilization, at the floorplan
# The tolerance is the floorplan check's, since the outline is sized from the
# synthesized netlist, which changes a little with every run.
START_UTILIZATION_PCT := 53
START_UTILIZATION_TOLERANCE_PCT := 1.5

utilization: $(REPORT_DIR)/utilization.pass

$(REPORT_DIR)/utilization.pass: $(REPORT_FLOORPLAN_DEF) scripts/report_utilization.tcl
	@mkdir -p $(@D)
	@rm -f $@
	REPORT_LEFS="$(REPORT_LEFS)" REPORT_DEF=$(REPORT_FLOORPLAN_DEF) REPORT_TARGET_PCT=$(START_UTILIZATION_PCT) \
	  REPORT_TOLERANCE_PCT=$(START_UTILIZATION_TOLERANCE_PCT) \
	  $(call open_script,scripts/report_utilization.tcl,$(REPORT_DIR)/utilization.rpt)
	@$(call report_verdict,$(REPORT_DIR)/utilization.rpt)
	touch $@

# Outline of a landscape site
# The chip's link edge leaves each engine at most 173 um of height
# (specification, Release 1.7, outline).
OUTLINE_MAX_HEIGHT_UM ?= 173
OUTLINE_MAX_ASPECT ?= 1.4

outline-report: $(REPORT_DIR)/outline.pass

$(REPORT_DIR)/outline.pass: $(REPORT_FLOORPLAN_DEF) scripts/report_outline.tcl
	@mkdir -p $(@D)
	@rm -f $@
	REPORT_LEFS="$(REPORT_LEFS)" REPORT_DEF=$(REPORT_FLOORPLAN_DEF) REPORT_MAX_HEIGHT_UM=$(OUTLINE_MAX_HEIGHT_UM) \
	  REPORT_MAX_ASPECT=$(OUTLINE_MAX_ASPECT) REPORT_TARGET_PCT=$(START_UTILIZATION_PCT) \
	  REPORT_TOLERANCE_PCT=$(START_UTILIZATION_TOLERANCE_PCT) \
	  $(call open_script,scripts/report_outline.tcl,$(REPORT_DIR)/outline.rpt)
	@$(call report_verdict,$(REPORT_DIR)/outline.rpt)
	touch $@

# Clock layers
# Set REPORT_GUIDES to the router's guide file to judge a layout before its
# detailed route. A piece of clock wire below the grade's layers may stand
# within 1 um of a pin of its net, where the via stack reaches the cell, and
# the report lists every such piece by net with its length.
CLOCK_PORTS := clk_core clk_reg
CLOCK_ACCESS_UM := 1.0
REPORT_GUIDES ?=

clock-layer-report: $(REPORT_DIR)/clock_layers.pass

$(REPORT_DIR)/clock_layers.pass: $(REPORT_DEF) $(REPORT_GUIDES) $(GRADE_MK) scripts/report_clock_layers.tcl
	@mkdir -p $(@D)
	@rm -f $@
	REPORT_LEFS="$(REPORT_LEFS)" REPORT_DEF=$(REPORT_DEF) REPORT_GUIDES=$(REPORT_GUIDES) REPORT_GRADE_MK=$(GRADE_MK) \
	  REPORT_CLOCK_PORTS="$(CLOCK_PORTS)" REPORT_ACCESS_UM=$(CLOCK_ACCESS_UM) \
	  $(call open_script,scripts/report_clock_layers.tcl,$(REPORT_DIR)/clock_layers.rpt)
	@$(call report_verdict,$(REPORT_DIR)/clock_layers.rpt)
	touch $@

# Clock spacing
# Every shape of the nets with the clock tree's non-default rule is measured
# against the other metal on its layer: wiring, supply, cell pins and
# obstructions. The router tapers the rule to the default spacing on the
# pieces that reach a pin, so access metal there keeps the default spacing
# only, and the library draws its pins at that spacing too. Those kinds are
# listed with their reason, as is the one tapered trunk via that the
# router left 62 nm from a supply stripe on M7 in releases 1.4 and 1.5.
# Every other place fails. Release 1.6 lists two more vias that the router
# tapered beside signal wiring (CLOCK_SPACING_VIA_SIGNAL).
CLOCK_SPACING_TRUNK_VIA ?= 1
CLOCK_SPACING_VIA_SIGNAL ?=
CLOCK_SPACING_VIA_REASON := a via that the router tapered in the trunk, 62 nm from a supply stripe against 64 nm
CLOCK_SPACING_SIGNAL_REASON := a via that the router tapered near a pin: the root at the clock's block pin, and a gate output 0.23 um from its cell pin
CLOCK_SPACING_ALLOW = \
  --allow pin-metal "no closer to its neighbour than the cell pin below it, which the library draws at the default spacing" \
  --allow pin-access "the router tapers the rule to the default spacing on the pieces that reach a pin" \
  $(if $(CLOCK_SPACING_TRUNK_VIA),--allow via/power-grid "$(CLOCK_SPACING_VIA_REASON)") \
  $(if $(CLOCK_SPACING_VIA_SIGNAL),--allow via/signal "$(CLOCK_SPACING_SIGNAL_REASON)")

.PHONY: clock-spacing
clock-spacing: $(REPORT_DIR)/clock_spacing.pass

$(REPORT_DIR)/clock_spacing.pass: $(REPORT_DEF) scripts/clock_spacing.py scripts/def_splice.py
	@mkdir -p $(@D)
	@rm -f $@ $(REPORT_DIR)/clock_spacing.rpt
	python3 scripts/clock_spacing.py --def $(REPORT_DEF) $(addprefix --lef ,$(REPORT_LEFS)) \
	  $(CLOCK_SPACING_ALLOW) \
	  --report $(REPORT_DIR)/clock_spacing.rpt > $(REPORT_DIR)/clock_spacing.log 2>&1 \
	  || { tail -n 20 $(REPORT_DIR)/clock_spacing.log; echo "see $(REPORT_DIR)/clock_spacing.rpt"; exit 1; }
	@$(call report_verdict,$(REPORT_DIR)/clock_spacing.rpt)
	touch $@

# Clock tree of the final layout at each corner: latency, skew, port skew,
# the memories against the flops, slew and the cells of the tree. Each mode
# at each corner runs in a session of its own, and scan shift adds the skew
# of every link of the chains and the worst hold into a scan input.
clock-tree-report: $(REPORT_DIR)/clock_tree_slow.pass $(REPORT_DIR)/clock_tree_fast.pass \
  $(REPORT_DIR)/clock_tree_shift_slow.pass $(REPORT_DIR)/clock_tree_shift_fast.pass

$(REPORT_DIR)/clock_tree_slow.pass $(REPORT_DIR)/clock_tree_shift_slow.pass: TREE_LIBS = $(SLOW_LIB_FILES)
$(REPORT_DIR)/clock_tree_slow.pass $(REPORT_DIR)/clock_tree_shift_slow.pass: TREE_SPEF = $(REPORT_SPEF_SLOW)
$(REPORT_DIR)/clock_tree_fast.pass $(REPORT_DIR)/clock_tree_shift_fast.pass: TREE_LIBS = $(FAST_LIB_FILES)
$(REPORT_DIR)/clock_tree_fast.pass $(REPORT_DIR)/clock_tree_shift_fast.pass: TREE_SPEF = $(REPORT_SPEF_FAST)

$(REPORT_DIR)/clock_tree_%.pass: $(REPORT_DEF) $(REPORT_SPEF_SLOW) $(REPORT_SPEF_FAST) $(FUNC_SDC) $(GRADE_TCL) \
  scripts/report_clock_tree.tcl
	@mkdir -p $(@D)
	@rm -f $@
	env TREE_MODE=func TREE_LIBS="$(TREE_LIBS)" TREE_LEFS="$(REPORT_LEFS)" TREE_DB=$(REPORT_DEF) TREE_SPEF=$(TREE_SPEF) \
	  TREE_SDC=$(FUNC_SDC) TREE_RC=$(PLATFORM_DIR)/setRC.tcl \
	  $(call layout_script,scripts/report_clock_tree.tcl,$(REPORT_DIR)/clock_tree_$*.rpt)
	@$(call report_verdict,$(REPORT_DIR)/clock_tree_$*.rpt)
	touch $@

# The functional constraints give the port-skew bar in shift mode as well.
# make takes this rule over the one above for the shift targets, because its
# stem is the shorter.
$(REPORT_DIR)/clock_tree_shift_%.pass: $(REPORT_DEF) $(REPORT_SPEF_SLOW) $(REPORT_SPEF_FAST) $(REPORT_CHAINS) $(FUNC_SDC) \
  $(SHIFT_SDC) $(GRADE_TCL) scripts/report_clock_tree.tcl
	@mkdir -p $(@D)
	@rm -f $@
	env TREE_MODE=shift TREE_LIBS="$(TREE_LIBS)" TREE_LEFS="$(REPORT_LEFS)" TREE_DB=$(REPORT_DEF) TREE_SPEF=$(TREE_SPEF) \
	  TREE_SDC=$(SHIFT_SDC) TREE_FUNC_SDC=$(FUNC_SDC) TREE_CHAINS=$(REPORT_CHAINS) TREE_RC=$(PLATFORM_DIR)/setRC.tcl \
	  $(call layout_script,scripts/report_clock_tree.tcl,$(REPORT_DIR)/clock_tree_shift_$*.rpt)
	@$(call report_verdict,$(REPORT_DIR)/clock_tree_shift_$*.rpt)
	touch $@

# End-of-life timing, each mode at each corner in a session of its own
EOL_RUNS := func_slow func_fast shift_slow shift_fast

eol-report: $(addprefix $(REPORT_DIR)/eol_,$(addsuffix .pass,$(EOL_RUNS)))

$(REPORT_DIR)/eol_%_slow.pass: EOL_LIBS = $(SLOW_LIB_FILES)
$(REPORT_DIR)/eol_%_slow.pass: EOL_SPEF = $(REPORT_SPEF_SLOW)
$(REPORT_DIR)/eol_%_fast.pass: EOL_LIBS = $(FAST_LIB_FILES)
$(REPORT_DIR)/eol_%_fast.pass: EOL_SPEF = $(REPORT_SPEF_FAST)

$(REPORT_DIR)/eol_%.pass: $(REPORT_NETLIST) $(REPORT_SPEF_SLOW) $(REPORT_SPEF_FAST) $(FUNC_SDC) $(SHIFT_SDC) \
  $(GRADE_TCL) scripts/grade.py scripts/report_eol_timing.tcl
	@mkdir -p $(@D)
	@rm -f $@
	env EOL_MODE=$(word 1,$(subst _, ,$*)) EOL_CORNER=$(word 2,$(subst _, ,$*)) EOL_LIBS="$(EOL_LIBS)" \
	  EOL_NETLIST=$(REPORT_NETLIST) EOL_SPEF=$(EOL_SPEF) EOL_SDC=$(SDC_STEM).$(word 1,$(subst _, ,$*)).sdc \
	  EOL_GRADE=$(GRADE_TCL) EOL_GRADE_SCRIPT=scripts/grade.py EOL_WORK=$(REPORT_DIR) \
	  $(call layout_script,scripts/report_eol_timing.tcl,$(REPORT_DIR)/eol_$*.rpt)
	@$(call report_verdict,$(REPORT_DIR)/eol_$*.rpt)
	touch $@

# Worst setup slack by unit at SS
# The routed netlist is timed in OpenROAD, whose timer sign-off also uses.
# The layout tool adds a delay where inputs of a gate switch together, and
# reads release 1.2's units up to 17 ps lower. Only the layout tool reads a
# placed database, so unit-slack-place runs there, on estimated parasitics
# and ideal clocks.
unit-slack: $(REPORT_DIR)/unit_slack.pass
unit-slack-place: $(REPORT_DIR)/unit_slack_place.pass

$(REPORT_DIR)/unit_slack.pass: $(REPORT_NETLIST) $(REPORT_SPEF_SLOW) $(FUNC_SDC) $(GRADE_TCL) scripts/unit_slack.tcl \
  scripts/grade_derates.tcl
	@mkdir -p $(@D)
	@rm -f $@
	env SLACK_LEFS="$(REPORT_LEFS)" SLACK_LIBS="$(SLOW_LIB_FILES)" SLACK_NETLIST=$(REPORT_NETLIST) \
	  SLACK_SPEF=$(REPORT_SPEF_SLOW) SLACK_SDC=$(FUNC_SDC) SLACK_GRADE=$(GRADE_TCL) \
	  $(call open_script,scripts/unit_slack.tcl,$(REPORT_DIR)/unit_slack.rpt)
	@$(call report_verdict,$(REPORT_DIR)/unit_slack.rpt)
	touch $@

$(REPORT_DIR)/unit_slack_place.pass: $(REPORT_PLACE_DB) $(FUNC_SDC) $(GRADE_TCL) scripts/unit_slack.tcl \
  scripts/grade_derates.tcl
	@mkdir -p $(@D)
	@rm -f $@
	env SLACK_LIBS="$(SLOW_LIB_FILES)" SLACK_DB=$(REPORT_PLACE_DB) SLACK_SDC=$(FUNC_SDC) \
	  SLACK_RC=$(PLATFORM_DIR)/setRC.tcl SLACK_GRADE=$(GRADE_TCL) \
	  $(call layout_script,scripts/unit_slack.tcl,$(REPORT_DIR)/unit_slack_place.rpt)
	@$(call report_verdict,$(REPORT_DIR)/unit_slack_place.rpt)
	touch $@

# Port paths of each link at SS on the placed database, with how far the
# register sits from its edge. PORT_EDGE_MAX_UM bounds the distance of every
# port flop.
PORT_EDGE_MAX_UM ?=
port-slack: $(REPORT_DIR)/port_slack.pass

$(REPORT_DIR)/port_slack.pass: $(REPORT_PLACE_DB) $(FUNC_SDC) $(GRADE_TCL) scripts/port_slack.tcl scripts/port_flops.tcl
	@mkdir -p $(@D)
	@rm -f $@
	env TIMING_LIBS="$(SLOW_LIB_FILES)" TIMING_DB=$(REPORT_PLACE_DB) TIMING_SDC=$(FUNC_SDC) \
	  TIMING_RC=$(PLATFORM_DIR)/setRC.tcl $(if $(PORT_EDGE_MAX_UM),PORT_EDGE_MAX_UM=$(PORT_EDGE_MAX_UM)) \
	  $(call layout_script,scripts/port_slack.tcl,$(REPORT_DIR)/port_slack.rpt)
	@$(call report_verdict,$(REPORT_DIR)/port_slack.rpt)
	touch $@

# Kit cell models for netlist simulation
# The kit has Verilog models of its RVT cells only. The other flavours have
# the same functions, so each gets a copy of them under its own names.
KIT_VERILOG = $(PLATFORM_DIR)/verilog/stdcell

$(SIM_CELL_DIR)/cells.f:
	rm -rf $(@D)
	@mkdir -p $(@D)
	for flavor in R L SL; do \
	  for model in $(KIT_VERILOG)/asap7sc7p5t_*_RVT_TT_*.v $(KIT_VERILOG)/empty.v; do \
	    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_'$$flavor'/g' $$model > $(@D)/$$(basename $$model .v)_$$flavor.v || exit 1; \
	  done; \
	done
	ls $(@D)/*.v > $@.tmp
	@test $$(wc -l < $@.tmp) -eq 18 || { echo "expected 18 model files from $(KIT_VERILOG)"; exit 1; }
	mv $@.tmp $@

# The simulator's own rules: the workload for power and the scan shift
include tools/reports.mk

# Idle power
# The workload runs on the final netlist. The simulator's net activity of each
# window is put onto the cell pins, and the timer prices it at the typical corner.
POWER_PERIOD = +period_ns=$(CORE_PERIOD_NS)
IDLE_MAX_PCT := 15
GATED_MIN_PCT := 90

idle-power: $(REPORT_DIR)/idle_power.pass

.SECONDARY: $(POWER_DIR)/full.nets.saif $(POWER_DIR)/idle.nets.saif

$(POWER_DIR)/windows.txt: $(POWER_DIR)/workload.log scripts/power_windows.py
	python3 scripts/power_windows.py $< > $@.tmp
	mv $@.tmp $@

$(POWER_DIR)/%.saif: $(POWER_DIR)/%.nets.saif $(POWER_DIR)/windows.txt scripts/saif_pins.py
	python3 scripts/saif_pins.py $(REPORT_NETLIST) $< --top $(DESIGN) --scope qpx_tb/dut \
	  --window-ns $$(awk '$$1 == "$*" { print $$2, $$3 }' $(POWER_DIR)/windows.txt) --output $@.tmp
	mv $@.tmp $@

$(REPORT_DIR)/idle_power.pass: $(POWER_DIR)/full.saif $(POWER_DIR)/idle.saif $(REPORT_SPEF_SLOW) $(FUNC_SDC) \
  $(GRADE_TCL) scripts/idle_power.tcl scripts/power_design.tcl
	@rm -f $@
	POWER_LEFS="$(REPORT_LEFS)" POWER_LIBS="$(TYPICAL_LIB_FILES)" POWER_NETLIST=$(REPORT_NETLIST) \
	  POWER_SPEF=$(REPORT_SPEF_SLOW) POWER_SDC=$(FUNC_SDC) POWER_SCOPE=qpx_tb/dut POWER_WORK=$(POWER_DIR) \
	  POWER_FULL_SAIF=$(POWER_DIR)/full.saif POWER_IDLE_SAIF=$(POWER_DIR)/idle.saif POWER_MIN_ANNOTATED_PCT=95 \
	  POWER_IDLE_MAX_PCT=$(IDLE_MAX_PCT) POWER_GATED_MIN_PCT=$(GATED_MIN_PCT) \
	  $(call open_script,scripts/idle_power.tcl,$(REPORT_DIR)/idle_power.rpt)
	@$(call report_verdict,$(REPORT_DIR)/idle_power.rpt)
	touch $@

# Power by kind of cell
# The idle-power report's netlist, parasitics and windows, with the power of
# each kind of cell and the hold buffers counted. HOLD_BUFFER_MAX, when set,
# is the bar that the count must meet.
HOLD_BUFFER_MAX ?=

power-groups: $(REPORT_DIR)/power_groups.pass

$(REPORT_DIR)/power_groups.pass: $(POWER_DIR)/full.saif $(POWER_DIR)/idle.saif $(REPORT_SPEF_SLOW) $(FUNC_SDC) \
  $(GRADE_TCL) scripts/power_groups.tcl scripts/power_design.tcl
	@rm -f $@
	POWER_LEFS="$(REPORT_LEFS)" POWER_LIBS="$(TYPICAL_LIB_FILES)" POWER_NETLIST=$(REPORT_NETLIST) \
	  POWER_SPEF=$(REPORT_SPEF_SLOW) POWER_SDC=$(FUNC_SDC) POWER_SCOPE=qpx_tb/dut \
	  POWER_FULL_SAIF=$(POWER_DIR)/full.saif POWER_IDLE_SAIF=$(POWER_DIR)/idle.saif POWER_MIN_ANNOTATED_PCT=95 \
	  REPORT_HOLD_BUFFER_MAX=$(HOLD_BUFFER_MAX) \
	  $(call open_script,scripts/power_groups.tcl,$(REPORT_DIR)/power_groups.rpt)
	@$(call report_verdict,$(REPORT_DIR)/power_groups.rpt)
	touch $@

# Scan shift
# Both clocks run at 100 MHz with scan_en and scan_mode high, and each chain
# must give back its pattern after its length, with its inversion.
SCAN_CHAIN_COUNT := 16

scan-shift: $(REPORT_DIR)/scan_shift.pass

$(SCAN_DIR)/scan_chains.svh: $(REPORT_CHAINS) scripts/scan_chains.py
	@mkdir -p $(@D)
	python3 scripts/scan_chains.py $< --chains $(SCAN_CHAIN_COUNT) --clock clk_core --clock clk_reg --output $@.tmp
	mv $@.tmp $@

$(REPORT_DIR)/scan_shift.pass: $(SCAN_DIR)/shift.log
	@rm -f $@
	@grep -E '^(PASS|FAIL) chain' $< | awk '$$1 == "FAIL"' | head -n 16
	@grep -qx 'SCAN PASS: $(SCAN_CHAIN_COUNT) chains' $< || { grep -E '^SCAN|rror' $< | head; exit 1; }
	@grep -x 'SCAN PASS: $(SCAN_CHAIN_COUNT) chains' $<
	touch $@

# Hand-off views
# Each timing view is written in a session with its corner alone, from
# constraints without port drivers. A driver's delay would be counted into
# the view's arcs, into every clock arc on the clock ports, and the chip's
# own cells drive the pins again. The constraints handed off are the timer's
# own rendering of both modes at the slow corner.
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/$(DESIGN),.gds .lef _ss.lib _ff.lib .v _ss.spef _ff.spef .func.sdc .shift.sdc)
HANDOFF_CHECK_DIR := $(HANDOFF_DIR)/checks
HANDOFF_CHECKS := $(addprefix $(HANDOFF_CHECK_DIR)/,gds.pass lef.pass liberty_ss.pass liberty_ff.pass netlist.pass \
  spef_ss.pass spef_ff.pass sdc_func.pass sdc_shift.pass)
SIGNAL_TOP_LAYER := M7
SUPPLY_PIN_LAYER := M9

handoff-views: $(HANDOFF_VIEWS) $(HANDOFF_CHECKS)

$(HANDOFF_DIR)/$(DESIGN).gds: $(REPORT_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN).v: $(REPORT_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN)_ss.spef: $(REPORT_SPEF_SLOW)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN)_ff.spef: $(REPORT_SPEF_FAST)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN).lef: $(REPORT_DEF) scripts/write_abstract.tcl
	@mkdir -p $(@D)/work
	rm -f $@
	VIEW_LEFS="$(REPORT_LEFS)" VIEW_DEF=$(REPORT_DEF) VIEW_LEF=$@ VIEW_SIGNAL_TOP=$(SIGNAL_TOP_LAYER) \
	  $(call layout_script,scripts/write_abstract.tcl,$(@D)/work/abstract.log)
	@test -s $@

# Every set_driving_cell line goes, wherever it stands in the file, and the
# writing session checks that the timer holds no driver.
$(HANDOFF_DIR)/work/$(DESIGN).%.no_driver.sdc: $(SDC_STEM).%.sdc
	@mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@.tmp
	@test $$(grep -c '^[[:space:]]*set_driving_cell' $<) -gt 0 || { echo "$< sets no driving cell"; exit 1; }
	mv $@.tmp $@

$(HANDOFF_DIR)/$(DESIGN)_ss.lib: VIEW_LIBS = $(SLOW_LIB_FILES)
$(HANDOFF_DIR)/$(DESIGN)_ss.lib: VIEW_SPEF = $(REPORT_SPEF_SLOW)
$(HANDOFF_DIR)/$(DESIGN)_ff.lib: VIEW_LIBS = $(FAST_LIB_FILES)
$(HANDOFF_DIR)/$(DESIGN)_ff.lib: VIEW_SPEF = $(REPORT_SPEF_FAST)

$(HANDOFF_DIR)/$(DESIGN)_%.lib: $(REPORT_NETLIST) $(REPORT_SPEF_SLOW) $(REPORT_SPEF_FAST) \
  $(HANDOFF_DIR)/work/$(DESIGN).func.no_driver.sdc $(GRADE_TCL) scripts/write_timing_view.tcl
	rm -f $@
	VIEW_LIBS="$(VIEW_LIBS)" VIEW_NETLIST=$(REPORT_NETLIST) VIEW_SPEF=$(VIEW_SPEF) \
	  VIEW_SDC=$(HANDOFF_DIR)/work/$(DESIGN).func.no_driver.sdc VIEW_LIBRARY=$(DESIGN)_$* VIEW_LIBERTY=$@ \
	  VIEW_WORK=$(HANDOFF_DIR)/work \
	  $(call layout_script,scripts/write_timing_view.tcl,$(HANDOFF_DIR)/work/liberty_$*.log)
	@$(call report_verdict,$(HANDOFF_DIR)/work/liberty_$*.log)

$(HANDOFF_DIR)/$(DESIGN).%.sdc: $(REPORT_NETLIST) $(REPORT_SPEF_SLOW) $(SDC_STEM).%.sdc $(GRADE_TCL) \
  scripts/write_timing_view.tcl
	@mkdir -p $(@D)/work
	rm -f $@
	VIEW_LIBS="$(SLOW_LIB_FILES)" VIEW_NETLIST=$(REPORT_NETLIST) VIEW_SPEF=$(REPORT_SPEF_SLOW) \
	  VIEW_SDC=$(SDC_STEM).$*.sdc VIEW_WRITTEN_SDC=$@ \
	  $(call layout_script,scripts/write_timing_view.tcl,$(HANDOFF_DIR)/work/sdc_$*.log)
	@$(call report_verdict,$(HANDOFF_DIR)/work/sdc_$*.log)

# Checks of the views against the layout
# Each runs after its view is written, in a session of its own, and a failed
# check leaves the view in place.
$(HANDOFF_CHECK_DIR)/gds.pass: $(HANDOFF_DIR)/$(DESIGN).gds $(REPORT_DEF) scripts/check_gds.py
	@mkdir -p $(@D)
	@rm -f $@
	python3 scripts/check_gds.py --gds $< --def $(REPORT_DEF) --technology $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --top $(DESIGN) > $(@D)/gds.log 2>&1 || { tail -n 20 $(@D)/gds.log; exit 1; }
	@$(call report_verdict,$(@D)/gds.log)
	touch $@

$(HANDOFF_CHECK_DIR)/lef.pass: $(HANDOFF_DIR)/$(DESIGN).lef $(REPORT_DEF) scripts/check_abstract.tcl
	@mkdir -p $(@D)
	@rm -f $@
	CHECK_LEFS="$(REPORT_LEFS)" CHECK_DEF=$(REPORT_DEF) CHECK_ABSTRACT=$< CHECK_SIGNAL_TOP=$(SIGNAL_TOP_LAYER) \
	  CHECK_SUPPLY_LAYER=$(SUPPLY_PIN_LAYER) \
	  $(call open_script,scripts/check_abstract.tcl,$(@D)/lef.log)
	@$(call report_verdict,$(@D)/lef.log)
	touch $@

# Port slack of a wrapper around each timing view against flat timing of the
# routed netlist, both under the functional constraints with their drivers
# and loads, at the view's corner. The tolerance covers the interpolation in
# the view's tables.
VIEW_TOLERANCE_PS := 10

# The reset pins are bounded by a maximum delay that ignores clock latency,
# which a view cannot hold: its setup arc already has the tree taken off, so
# it reads them better than the block's bound. They stay listed as misses of
# the views, printed with their difference, and do not fail the check.
VIEW_LISTED_MISSES := rst_core_n rst_reg_n

$(HANDOFF_CHECK_DIR)/liberty_ss.pass: CHECK_LIBS = $(SLOW_LIB_FILES)
$(HANDOFF_CHECK_DIR)/liberty_ss.pass: CHECK_SPEF = $(REPORT_SPEF_SLOW)
$(HANDOFF_CHECK_DIR)/liberty_ff.pass: CHECK_LIBS = $(FAST_LIB_FILES)
$(HANDOFF_CHECK_DIR)/liberty_ff.pass: CHECK_SPEF = $(REPORT_SPEF_FAST)

$(HANDOFF_CHECK_DIR)/liberty_%.pass: $(HANDOFF_DIR)/$(DESIGN)_%.lib $(REPORT_NETLIST) $(REPORT_SPEF_SLOW) \
  $(REPORT_SPEF_FAST) $(FUNC_SDC) $(GRADE_TCL) scripts/check_timing_view.tcl
	@mkdir -p $(@D)
	@rm -f $@
	env CHECK_STEP=flat CHECK_LIBS="$(CHECK_LIBS)" CHECK_NETLIST=$(REPORT_NETLIST) CHECK_SPEF=$(CHECK_SPEF) \
	  CHECK_SDC=$(FUNC_SDC) CHECK_PORTS=$(@D)/liberty_$*.flat.txt \
	  $(call layout_script,scripts/check_timing_view.tcl,$(@D)/liberty_$*.flat.log)
	env CHECK_STEP=view CHECK_LIBS="$(CHECK_LIBS)" CHECK_NETLIST=$(REPORT_NETLIST) CHECK_VIEW=$< \
	  CHECK_SDC=$(FUNC_SDC) CHECK_PORTS=$(@D)/liberty_$*.flat.txt CHECK_WORK=$(@D) \
	  CHECK_TOLERANCE_PS=$(VIEW_TOLERANCE_PS) CHECK_LISTED_MISSES="$(VIEW_LISTED_MISSES)" \
	  $(call layout_script,scripts/check_timing_view.tcl,$(@D)/liberty_$*.log)
	@$(call report_verdict,$(@D)/liberty_$*.log)
	touch $@

$(HANDOFF_CHECK_DIR)/netlist.pass: $(HANDOFF_DIR)/$(DESIGN).v $(REPORT_DEF) $(FUNC_SDC) $(GRADE_TCL) \
  scripts/check_netlist_view.tcl
	@mkdir -p $(@D)
	@rm -f $@
	env CHECK_STEP=layout CHECK_LEFS="$(REPORT_LEFS)" CHECK_DEF=$(REPORT_DEF) CHECK_LAYOUT=$(@D)/layout_cells.txt \
	  $(call layout_script,scripts/check_netlist_view.tcl,$(@D)/netlist.layout.log)
	env CHECK_STEP=netlist CHECK_LIBS="$(SLOW_LIB_FILES)" CHECK_NETLIST=$< CHECK_DEF=$(REPORT_DEF) \
	  CHECK_LAYOUT=$(@D)/layout_cells.txt CHECK_SDC=$(FUNC_SDC) CHECK_CLOCKS="$(CLOCK_PORTS)" \
	  $(call layout_script,scripts/check_netlist_view.tcl,$(@D)/netlist.log)
	@$(call report_verdict,$(@D)/netlist.log)
	touch $@

$(HANDOFF_CHECK_DIR)/spef_ss.pass: CHECK_LIBS = $(SLOW_LIB_FILES)
$(HANDOFF_CHECK_DIR)/spef_ff.pass: CHECK_LIBS = $(FAST_LIB_FILES)

$(HANDOFF_CHECK_DIR)/spef_%.pass: $(HANDOFF_DIR)/$(DESIGN)_%.spef $(HANDOFF_DIR)/$(DESIGN).v scripts/check_netlist_view.tcl
	@mkdir -p $(@D)
	@rm -f $@
	env CHECK_STEP=parasitics CHECK_LIBS="$(CHECK_LIBS)" CHECK_NETLIST=$(HANDOFF_DIR)/$(DESIGN).v CHECK_SPEF=$< \
	  $(call layout_script,scripts/check_netlist_view.tcl,$(@D)/spef_$*.log)
	@$(call report_verdict,$(@D)/spef_$*.log)
	touch $@

$(HANDOFF_CHECK_DIR)/sdc_%.pass: $(HANDOFF_DIR)/$(DESIGN).%.sdc $(HANDOFF_DIR)/$(DESIGN).v $(SDC_STEM).%.sdc \
  scripts/check_sdc_view.tcl
	@mkdir -p $(@D)
	@rm -f $@
	env CHECK_LIBS="$(SLOW_LIB_FILES)" CHECK_NETLIST=$(HANDOFF_DIR)/$(DESIGN).v CHECK_SDC=$< \
	  CHECK_SOURCE_SDC=$(SDC_STEM).$*.sdc CHECK_WORK=$(@D) \
	  $(call layout_script,scripts/check_sdc_view.tcl,$(@D)/sdc_$*.log)
	@$(call report_verdict,$(@D)/sdc_$*.log)
	touch $@

# Sign-off
# Release 1.0 and release 1.2 are rebuilt side by side as their inputs
# require, from synthesis to the GDS, then the ECO of release 1.1 on release
# 1.0 and the spares of release 1.3 on release 1.2, then release 1.4's fix on
# release 1.3 beside release 1.5's own layout, then release 1.6's, whose
# pins come from release 1.5's floorplan, beside release 1.9's in release
# 1.4's outline, then release 1.7's, whose pin order comes from release
# 1.6's, and release 1.8's in release 1.7's floorplan. The
# scan chains and the abstracts that two lanes below would both need are made
# next. Then three lanes run side by side: the sign-off command on the ten
# configurations with the release bars, two at a time, each with its log
# under the reports folder; the reports of every layout; and the chain of
# hand-off views, each compared with the release that it follows. Three sign-off
# runs side by side on five threads each took the 47 GB machine out of
# memory, since each run holds about 7 GB in its main process and about 2 GB
# in each timing session, so the reports and views have one lane each. Every
# step's time goes into signoff_steps.txt. The target fails if any part
# fails. A sign-off line must not share a line with $(MAKE), which make runs
# even under -n.
SIGNOFF_JOBS ?= 6
SIGNOFF_PARALLEL ?= 2
SIGNOFF_CONFIGS = $(R19_SIGNOFF_CONFIG) $(R18_SIGNOFF_CONFIG) $(R17_SIGNOFF_CONFIG) $(R16_SIGNOFF_CONFIG) $(SIGNOFF_CONFIG) $(ECO_SIGNOFF_CONFIG) \
  $(R12_SIGNOFF_CONFIG) $(R13_SIGNOFF_CONFIG) $(R14_SIGNOFF_CONFIG) $(R15_SIGNOFF_CONFIG)
SIGNOFF_STEPS = $(abspath $(REPORT_DIR))/signoff_steps.txt
SIGNOFF_SHARED = $(R14_DIR)/chains/scan_chains.tsv $(R14_DIR)/reports/spare_report.pass \
  $(R15_DIR)/chains/scan_chains.tsv $(R16_DIR)/chains/scan_chains.tsv $(R17_DIR)/chains/scan_chains.tsv \
  $(R18_DIR)/chains/scan_chains.tsv $(R19_DIR)/chains/scan_chains.tsv
SIGNOFF_REPORTS = release-1.9-reports release-1.8-reports release-1.7-reports release-1.6-reports release-1.5-reports release-1.4-reports \
  release-1.3-reports release-1.2-reports eco-reports reports
SIGNOFF_HANDOFFS = handoff-1.0 handoff-1.1 handoff-1.2 handoff-1.3 handoff handoff-1.5 handoff-1.6 handoff-1.7 \
  handoff-1.8 handoff-1.9

# $(call signoff_step,NAME): the time of the command behind it, added to the steps file
signoff_step = mkdir -p $(abspath $(REPORT_DIR)) && /usr/bin/time -a -o $(SIGNOFF_STEPS) -f "$(1) %e s, exit %x"

.PHONY: signoff-runs signoff-reports signoff-handoffs
signoff:
	@mkdir -p $(REPORT_DIR)
	@rm -f $(REPORT_DIR)/signoff.failed $(SIGNOFF_STEPS)
	$(call signoff_step,layouts 1.0 1.2) $(MAKE) --no-print-directory -j2 final release-1.2
	$(call signoff_step,layouts 1.1 1.3) $(MAKE) --no-print-directory -j2 eco release-1.3
	$(call signoff_step,layouts 1.4 1.5) $(MAKE) --no-print-directory -j2 release-1.4 release-1.4-synth release-1.5
	$(call signoff_step,layouts 1.6 1.9) $(MAKE) --no-print-directory -j2 release-1.6 release-1.9
	$(call signoff_step,layout 1.7) $(MAKE) --no-print-directory release-1.7
	$(call signoff_step,layout 1.8) $(MAKE) --no-print-directory release-1.8
	$(call signoff_step,chains and spares) $(MAKE) --no-print-directory $(SIGNOFF_SHARED)
	$(call signoff_step,lanes) $(MAKE) --no-print-directory -k -j3 signoff-runs signoff-reports signoff-handoffs
	@cat $(SIGNOFF_STEPS)
	@test ! -e $(REPORT_DIR)/signoff.failed || { echo "signoff run failed"; exit 1; }

signoff-runs:
	$(MAKE) --no-print-directory -j$(SIGNOFF_PARALLEL) $(addprefix signoff-release/,$(SIGNOFF_CONFIGS))

signoff-reports:
	$(call signoff_step,reports) $(MAKE) --no-print-directory -k $(SIGNOFF_REPORTS)

signoff-handoffs:
	$(call signoff_step,hand-off views) $(MAKE) --no-print-directory -k $(SIGNOFF_HANDOFFS)

# Each configuration reads the grade of its own flow: those of releases 1.6
# to 1.8 derate the 256x256 memory, the shared one the 256x128.
signoff_grade = $(if $(filter $(R18_SIGNOFF_CONFIG),$(1)),$(R18_GRADE),$(if \
  $(filter $(R17_SIGNOFF_CONFIG),$(1)),$(R17_GRADE),$(if \
  $(filter $(R16_SIGNOFF_CONFIG),$(1)),$(R16_GRADE),$(QPX_GRADE))))

signoff-release/%: FORCE
	@mkdir -p $(REPORT_DIR)
	$(call signoff_step,sign-off $(basename $(notdir $*))) env QPX_GRADE=$(call signoff_grade,$*) \
	  signoff run $* --release -j $(SIGNOFF_JOBS) > $(REPORT_DIR)/$(basename $(notdir $*)).log 2>&1 \
	  || touch $(REPORT_DIR)/signoff.failed
	@grep -E '^(PASS|FAIL)  |^SIGNOFF' $(REPORT_DIR)/$(basename $(notdir $*)).log \
	  || { echo "no verdict in $(REPORT_DIR)/$(basename $(notdir $*)).log"; touch $(REPORT_DIR)/signoff.failed; }

clean-reports:
	rm -rf $(REPORT_DIR) $(HANDOFF_DIR)
