# Release 1.4: STATUS bit 1 from the spares of release 1.3, by metal only
#
#   make release-1.4              the fix on release 1.3's routed layout, to GDS
#   make release-1.4-synth        synthesis of the patched RTL, which sign-off compares the layout with
#   make release-1.4-equivalence  its final netlist against the patched RTL
#   make release-1.4-rtl          sign-off of the patched RTL and testbench alone
#   make release-1.4-reports      the project's reports, the chain trace and the spare report on its layout
#   make handoff                  the hand-off views of release 1.4
#   make handoff-1.3              the hand-off views of release 1.3
#   make picture-1.4              its layout picture with the fix marked
#
# Like release 1.3's stage, the fix runs in release 1.2's make, as a flow
# variant of its own, and its results are copied to build/release_1.4/final.

R14_NAME := reserved_op_flag
R14_DIR := $(BUILD)/release_1.4
R14_PATCH_DIR := eco/$(R14_NAME)
R14_SOURCE := $(BUILD)/eco/$(R14_NAME)/source
R14_PATCHES := $(ECO_PATCHES) $(R14_PATCH_DIR)/rtl.patch $(R14_PATCH_DIR)/tb.patch
R14_RTL_FILES = $(addprefix $(R14_SOURCE)/rtl/,$(notdir $(RTL_FILES)))
R14_VARIANT := reserved_op
R14_SIGNOFF_CONFIG := signoff/$(DESIGN)_r14.toml
R14_FLOW_RESULTS = $(FLOW_WORK)/results/asap7/$(DESIGN)/$(R14_VARIANT)
R14_FLOW_LOGS = $(FLOW_WORK)/logs/asap7/$(DESIGN)/$(R14_VARIANT)
R14_FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/$(DESIGN)/$(R14_VARIANT)
R14_WORK = $(R14_DIR)/work
R14_LEFS = $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)

# The plan's count of nets with new wiring, and the layers that it routes on
# (specification, Release 1.4)
R14_NET_BOUND := 36
R14_LAYERS := MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M4
R14_BRANCH_LAYERS := M2 M3 M4
R14_MASKS := M1 V1 M2 V2 M3 V3 M4

R14_MAKE = $(R13_MAKE) R14_DIR=$(abspath $(R14_DIR)) R14_SOURCE=$(abspath $(R14_SOURCE)) R14_INNER=1

.PHONY: release-1.4 release-1.4-layout release-1.4-synth release-1.4-synth-run release-1.4-source release-1.4-equivalence release-1.4-proof \
  release-1.4-ci release-1.4-rtl release-1.4-reports handoff-1.3 picture-1.4

# Patched copy
# Release 1.1's patches come first, then the new flag's.
release-1.4-source: $(R14_SOURCE)/design.json

ifndef R14_INNER
$(R14_DIR)/stamps/source: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ --file $(RTL_FILES) $(sort $(wildcard tb/*.sv)) design.json $(R14_PATCHES)

$(R14_SOURCE)/design.json: $(R14_DIR)/stamps/source
	rm -rf $(R14_SOURCE)
	mkdir -p $(R14_SOURCE)
	cp -r rtl tb design.json $(R14_SOURCE)/
	for patch in $(R14_PATCHES); do patch -p1 -s -d $(R14_SOURCE) < $$patch || exit 1; done
	sed -i -e 's|"rtl/|"$(R14_SOURCE)/rtl/|' -e 's|"tb/|"$(R14_SOURCE)/tb/|' $@
endif

release-1.4: release-1.3
	$(R14_MAKE) release-1.4-layout

release-1.4-synth: $(R14_SOURCE)/design.json
	$(R14_MAKE) release-1.4-synth-run

# Fix stage
# Defined inside release 1.2's make alone, as release 1.3's stage is.
ifdef R14_INNER
release-1.4-layout: $(R14_DIR)/final/$(DESIGN).def $(R14_DIR)/final/$(DESIGN).v $(R14_DIR)/final/$(DESIGN).gds \
  $(R14_DIR)/compare.txt $(R14_DIR)/check_drc.pass

release-1.4-synth-run: $(R14_DIR)/synth/$(DESIGN).v

$(R14_DIR)/stamps/layout: FORCE $(R13_DIR)/final/$(DESIGN).def
	@mkdir -p $(@D)
	@$(STAMP) $@ --file $(R13_DIR)/final/$(DESIGN).def flow_1.4/fix.tcl flow_1.3/held_route.tcl scripts/def_splice.py \
	  --value threads=$(THREADS) bound=$(R14_NET_BOUND) $(R14_LAYERS) $(R14_BRANCH_LAYERS)

# The netlist edit, the pruning of wiring that served only the pins that
# nets lost, the routing of the new pins to the wiring that their nets keep
# with every other net held, and the splice of the new wires into the DEF
$(R14_WORK)/spliced.def: $(R14_DIR)/stamps/layout
	rm -rf $(R14_WORK)
	mkdir -p $(R14_WORK)/reports
	env FIX_LEFS="$(R14_LEFS)" FIX_START_DEF=$(R13_DIR)/final/$(DESIGN).def FIX_PATCHED_DEF=$(R14_WORK)/patched.def \
	  FIX_PIN_CHANGES=$(R14_WORK)/pin_changes.txt FIX_NET_BOUND=$(R14_NET_BOUND) \
	  $(call layout_script,flow_1.4/fix.tcl,$(R14_WORK)/fix.log)
	cut -f 1 $(R14_WORK)/pin_changes.txt | sort -u > $(R14_WORK)/changed_nets.txt
	python3 scripts/def_splice.py prune --def $(R14_WORK)/patched.def --changes $(R14_WORK)/pin_changes.txt \
	  --layers M1 $(R14_BRANCH_LAYERS) $(addprefix --lef ,$(R14_LEFS)) --out $(R14_WORK)/pruned.def > $(R14_WORK)/prune.log 2>&1 \
	  || { tail -n 20 $(R14_WORK)/prune.log; exit 1; }
	python3 scripts/def_splice.py hold --def $(R14_WORK)/pruned.def --nets $(R14_WORK)/changed_nets.txt \
	  --changes $(R14_WORK)/pin_changes.txt --branch-layers $(R14_BRANCH_LAYERS) \
	  --rule-spacing-layers $(R14_BRANCH_LAYERS) $(addprefix --lef ,$(R14_LEFS)) \
	  --route-nets $(R14_WORK)/route_nets.txt --out $(R14_WORK)/held.def > $(R14_WORK)/hold.log 2>&1 \
	  || { tail -n 20 $(R14_WORK)/hold.log; exit 1; }
	env REHEARSAL_LEFS="$(R14_LEFS)" REHEARSAL_HELD_DEF=$(R14_WORK)/held.def \
	  REHEARSAL_CHANGED_NETS=$(R14_WORK)/route_nets.txt REHEARSAL_REPORTS=$(R14_WORK)/reports \
	  REHEARSAL_ROUTED_DEF=$(R14_WORK)/routed.def $(R14_LAYERS) \
	  $(call layout_script,flow_1.3/held_route.tcl,$(R14_WORK)/held_route.log)
	python3 scripts/def_splice.py splice --append --lef $(TECH_LEF) --def $(R14_WORK)/pruned.def --routed $(R14_WORK)/routed.def \
	  --nets $(R14_WORK)/route_nets.txt --out $@.tmp > $(R14_WORK)/splice.log 2>&1 \
	  || { tail -n 20 $(R14_WORK)/splice.log; exit 1; }
	mv $@.tmp $@

# The flow's final report extracts the spliced layout and writes its DEF and
# netlist, and KLayout streams its GDS, as for release 1.3.
$(R14_FLOW_RESULTS)/6_1_fill.odb: $(R14_WORK)/spliced.def flow_1.4/load_def.tcl
	rm -rf $(R14_FLOW_RESULTS) $(R14_FLOW_LOGS) $(R14_FLOW_REPORTS)
	mkdir -p $(R14_FLOW_RESULTS) $(R14_FLOW_LOGS) $(R14_FLOW_REPORTS)
	env LOAD_LEFS="$(R14_LEFS)" LOAD_DEF=$< LOAD_DB=$@ $(call layout_script,flow_1.4/load_def.tcl,$(R14_FLOW_LOGS)/5_load.log)
	cp $(R13_FLOW_RESULTS)/5_route.sdc $(R14_FLOW_RESULTS)/5_route.sdc
	cp $(R13_FLOW_RESULTS)/5_route.sdc $(R14_FLOW_RESULTS)/6_1_fill.sdc

$(R14_FLOW_RESULTS)/6_final.odb: $(R14_FLOW_RESULTS)/6_1_fill.odb
	rm -f $(R14_FLOW_RESULTS)/6_final.*
	$(ORFS) FLOW_VARIANT=$(R14_VARIANT) do-6_final.sdc do-6_report

$(R14_FLOW_RESULTS)/6_final.gds: $(R14_FLOW_RESULTS)/6_final.odb
	rm -f $@
	$(ORFS) FLOW_VARIANT=$(R14_VARIANT) do-gds

$(R14_FLOW_RESULTS)/6_final.spef: $(R14_FLOW_RESULTS)/6_final.odb ;

$(R14_DIR)/final/$(DESIGN).%: $(R14_FLOW_RESULTS)/6_final.odb $(R14_FLOW_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $(R14_FLOW_RESULTS)/6_final.$* $@

# Only the plan's nets and masks changed, and the new wires keep the clock
# nets' spacing rule.
$(R14_DIR)/compare.txt: $(R14_DIR)/final/$(DESIGN).def $(R13_DIR)/final/$(DESIGN).def scripts/def_splice.py
	python3 scripts/def_splice.py compare --start $(R13_DIR)/final/$(DESIGN).def --end $< --lef $(TECH_LEF) \
	  --nets $(R14_WORK)/changed_nets.txt --layers $(R14_MASKS) --new-shapes $(R14_DIR)/new_shapes.txt \
	  > $@.tmp 2>&1 || { cat $@.tmp; exit 1; }
	python3 scripts/def_splice.py spacing --def $< --lef $(TECH_LEF) --nets $(R14_WORK)/changed_nets.txt \
	  --start $(R13_DIR)/final/$(DESIGN).def >> $@.tmp 2>&1 || { cat $@.tmp; exit 1; }
	mv $@.tmp $@
	cat $@

# The router's rule check over the changed corner, with 2 um around it
$(R14_DIR)/check_drc.pass: $(R14_FLOW_RESULTS)/6_final.odb $(R14_DIR)/compare.txt flow_1.4/check_drc.tcl
	@rm -f $@
	env CHECK_DB=$< CHECK_SHAPES=$(R14_DIR)/new_shapes.txt CHECK_MARGIN_UM=2 CHECK_REPORT=$(R14_DIR)/check_drc.rpt \
	  $(call layout_script,flow_1.4/check_drc.tcl,$(R14_DIR)/check_drc.log)
	@grep '^PASS check_drc' $(R14_DIR)/check_drc.log
	touch $@
endif

# Synthesis of the patched RTL and the proof of the final netlist
include tools/release_1.4.mk

release-1.4-equivalence: release-1.4 $(R14_SOURCE)/design.json
	$(R14_MAKE) release-1.4-proof

release-1.4-proof: $(R14_DIR)/synth/$(DESIGN).v $(R14_EQUIVALENCE_PASS)

# The stage and the frozen check, and the patched copy's RTL and testbench, for CI
release-1.4-ci: release-1.4 $(R14_SOURCE)/design.json
	signoff run $(R14_SIGNOFF_CONFIG) --only frozen --out $(BUILD)/signoff/r14_frozen

release-1.4-rtl: $(R14_SOURCE)/design.json
	signoff run $(R14_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/r14_rtl

# Reports and hand-off views
# The chains are traced again from the layout, since the flop joins one.
# The floorplan is release 1.2's, and the workload is the new testbench's.
R14_REPORT_INPUTS = REPORT_DIR=$(abspath $(R14_DIR))/reports REPORT_DEF=$(abspath $(R14_DIR))/final/$(DESIGN).def \
  REPORT_NETLIST=$(abspath $(R14_DIR))/final/$(DESIGN).v REPORT_GDS=$(abspath $(R14_DIR))/final/$(DESIGN).gds \
  REPORT_SPEF_SLOW=$(R14_SPEF) REPORT_SPEF_FAST=$(R14_SPEF) REPORT_CHAINS=$(abspath $(R14_DIR))/chains/scan_chains.tsv \
  WORKLOAD_SOURCES="$(addprefix $(abspath $(R14_SOURCE))/,rtl/qpx_pkg.sv tb/qpx_ref_model.sv tb/qpx_tb.sv)"
R14_SPEF = $(abspath $(R12_BUILD))/flow/results/asap7/$(DESIGN)/$(R14_VARIANT)/6_final.spef

$(R14_DIR)/chains/scan_chains.tsv: $(R14_DIR)/final/$(DESIGN).def scripts/trace_chains.tcl
	@mkdir -p $(@D)
	env TRACE_LEFS="$(REPORT_LEFS)" TRACE_DEF=$< TRACE_CHAINS=$@.tmp TRACE_ORDER=$(@D)/scan_order.tsv \
	  TRACE_COUNT=$(SCAN_CHAIN_COUNT) $(call open_script,scripts/trace_chains.tcl,$(@D)/trace.log)
	@grep -E '^(PASS|FAIL) trace_chains' $(@D)/trace.log
	mv $@.tmp $@

release-1.4-reports: release-1.4 $(R14_DIR)/chains/scan_chains.tsv $(R14_DIR)/reports/spare_report.pass
	$(R14_MAKE) -k reports power-groups $(R12_REPORT_INPUTS) $(R14_REPORT_INPUTS)

# Spare report after the fix
# The used spares count apart, the radius is measured to the free ones, and
# the cells that only a used spare kept within R are listed.
$(R14_DIR)/reports/spare_report.pass: $(R14_DIR)/final/$(DESIGN).def scripts/spare_report.py scripts/eco_windows.py
	@mkdir -p $(@D)
	@rm -f $@
	python3 scripts/spare_report.py --def $< $(addprefix --lef ,$(REPORT_LEFS)) \
	  $(addprefix --liberty ,$(TYPICAL_RVT_LIB_FILES)) --radius $(SPARE_RADIUS_UM) --list-used-gaps \
	  > $(@D)/spare_report.log 2>&1 || { grep -E '^(PASS|FAIL|LISTED) ' $(@D)/spare_report.log; exit 1; }
	@grep -E '^(PASS|FAIL|LISTED) ' $(@D)/spare_report.log
	touch $@

handoff: release-1.4 handoff-1.3 $(R14_DIR)/chains/scan_chains.tsv
	$(R14_MAKE) handoff-views $(R12_REPORT_INPUTS) $(R14_REPORT_INPUTS) HANDOFF_DIR=$(abspath $(BUILD))/handoff
	@mkdir -p $(BUILD)/handoff/checks
	@rm -f $(BUILD)/handoff/checks/abstract_1.3.pass
	if cmp -s $(BUILD)/handoff_1.3/$(DESIGN).lef $(BUILD)/handoff/$(DESIGN).lef; then \
	  echo "PASS abstract: $(BUILD)/handoff/$(DESIGN).lef equals release 1.3's"; \
	else \
	  diff $(BUILD)/handoff_1.3/$(DESIGN).lef $(BUILD)/handoff/$(DESIGN).lef | head -n 20; \
	  echo "FAIL abstract: $(BUILD)/handoff/$(DESIGN).lef differs from release 1.3's"; exit 1; \
	fi
	touch $(BUILD)/handoff/checks/abstract_1.3.pass

handoff-1.3: release-1.3
	$(R13_MAKE) handoff-views $(R12_REPORT_INPUTS) $(R13_REPORT_INPUTS) HANDOFF_DIR=$(abspath $(BUILD))/handoff_1.3

# Layout pictures of release 1.4, the block and the fix's corner of it, with
# the used spares and the changed nets marked
R14_PICTURE_WINDOW := 26 76 86 118

picture-1.4: release-1.4 scripts/layout_picture.tcl
	rm -f runs/layout_1.4.png runs/layout_1.4_fix.png
	env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(R14_DIR)/final/$(DESIGN).def PICTURE_PNG=runs/layout_1.4.png \
	  PICTURE_SPARES='spare_*' PICTURE_FIX_SHAPES=$(R14_DIR)/new_shapes.txt \
	  openroad -gui -no_init scripts/layout_picture.tcl > $(R14_DIR)/picture.log 2>&1
	env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(R14_DIR)/final/$(DESIGN).def PICTURE_PNG=runs/layout_1.4_fix.png \
	  PICTURE_SPARES='spare_*' PICTURE_FIX_SHAPES=$(R14_DIR)/new_shapes.txt PICTURE_WINDOW="$(R14_PICTURE_WINDOW)" \
	  openroad -gui -no_init scripts/layout_picture.tcl > $(R14_DIR)/picture_fix.log 2>&1
	@test -s runs/layout_1.4.png -a -s runs/layout_1.4_fix.png
