# Functional ECO of release 1.1 on the routed release 1.0 database
#
#   make eco               the ECO's layout, netlist and GDS under build/eco/op15_slow_path/final/
#   make eco-equivalence   its synthesized and final netlists against the patched RTL
#   make eco-compare       the gate-level comparison with the release 1.0 netlist
#   make eco-signoff-rtl   lock, design, testbench, coverage and mutants of the patched copy
#   make eco-reports       the project's reports on the ECO's layout
#   make handoff-1.1       the hand-off views of release 1.1, the ECO's layout
#   make handoff-1.0       the hand-off views of release 1.0
#
# The frozen RTL, testbench and scripts are never edited. The patches of the
# ECO are applied to a copy under build/, and its layout starts from the
# release database that the rest of this Makefile rebuilds.

ECO_NAME := op15_slow_path
ECO_DIR := eco/$(ECO_NAME)
ECO_BUILD := $(BUILD)/eco/$(ECO_NAME)
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_SOURCE := $(ECO_BUILD)/source
ECO_PATCHES := $(ECO_DIR)/rtl.patch $(ECO_DIR)/tb.patch
ECO_RTL_FILES := $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))
ECO_SYNTH_DIR := $(ECO_BUILD)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(DESIGN).v
ECO_FLOW_RESULTS := $(FLOW_WORK)/results/asap7/$(DESIGN)/$(ECO_NAME)
ECO_FLOW_LOGS := $(FLOW_WORK)/logs/asap7/$(DESIGN)/$(ECO_NAME)
ECO_FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/$(DESIGN)/$(ECO_NAME)
ECO_FINAL_DIR := $(ECO_BUILD)/final
ECO_SIGNOFF_CONFIG := signoff/$(DESIGN)_eco1.toml

.PHONY: eco eco-source eco-synth eco-equivalence eco-compare eco-signoff-rtl eco-reports handoff-1.1 handoff-1.0

# Patched copy
# The copy holds the RTL, the testbench and the design description, whose
# file names are moved into the copy so that sign-off reads the patched files.
eco-source: $(ECO_SOURCE)/design.json

$(ECO_STAMPS)/source: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ --file $(RTL_FILES) $(sort $(wildcard tb/*.sv)) design.json $(ECO_PATCHES)

$(ECO_SOURCE)/design.json: $(ECO_STAMPS)/source
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb design.json $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SOURCE) < $$patch || exit 1; done
	sed -i -e 's|"rtl/|"$(ECO_SOURCE)/rtl/|' -e 's|"tb/|"$(ECO_SOURCE)/tb/|' $@

$(ECO_RTL_FILES): $(ECO_SOURCE)/design.json ;

# Synthesis of the patched RTL, which sign-off's equivalence check compares
# with the ECO's final netlist
eco-synth: $(ECO_SYNTH_NETLIST) $(ECO_SYNTH_DIR)/counts.txt

$(ECO_STAMPS)/synth: FORCE $(ECO_SOURCE)/design.json $(GRADE_TCL)
	@$(STAMP) $@ --file $(ECO_RTL_FILES) $(FUNC_SDC) $(GRADE_TCL) $(SYNTH_SCRIPT) $(SYNTH_LIBS) $(SYNTH_LEFS) \
	  --value threads=$(THREADS)

$(ECO_SYNTH_DIR)/counts.txt: $(ECO_SYNTH_NETLIST) scripts/netlist_stats.py
	python3 scripts/netlist_stats.py $< --macro fakeram_256x128 > $@

# Layout
# The ECO script edits the routed release database and writes it as the
# filled database of a flow variant of its own. The flow's final report then
# extracts it and writes its DEF and netlist, and KLayout streams its GDS, as
# for the release.
eco: $(ECO_FINAL_DIR)/$(DESIGN).def $(ECO_FINAL_DIR)/$(DESIGN).v $(ECO_FINAL_DIR)/$(DESIGN).gds \
  $(ECO_BUILD)/compare.txt $(ECO_SYNTH_NETLIST)

$(ECO_STAMPS)/layout: FORCE $(FINAL_DIR)/$(DESIGN).def $(FINAL_DIR)/$(DESIGN).v
	@mkdir -p $(@D)
	@$(STAMP) $@ --file $(FINAL_DIR)/$(DESIGN).def $(FINAL_DIR)/$(DESIGN).v $(ECO_DIR)/eco.tcl $(FUNC_SDC) \
	  $(GRADE_TCL) $(GRADE_MK) --value threads=$(THREADS) $(call settings,FILL_CELLS)

$(ECO_FLOW_RESULTS)/6_1_fill.odb: $(ECO_STAMPS)/layout
	rm -rf $(ECO_FLOW_RESULTS) $(ECO_FLOW_LOGS) $(ECO_FLOW_REPORTS)
	mkdir -p $(ECO_FLOW_RESULTS) $(ECO_FLOW_LOGS) $(ECO_FLOW_REPORTS)
	cp $(FLOW_RESULTS)/5_route.sdc $(ECO_FLOW_RESULTS)/5_route.sdc
	env ECO_START_DB=$(FLOW_RESULTS)/6_final.odb ECO_RESULT_DB=$(ECO_FLOW_RESULTS)/6_1_fill.odb \
	  ECO_REPORTS=$(ECO_FLOW_REPORTS) ECO_SLOW_LIBS="$(SLOW_LIB_FILES)" ECO_FAST_LIBS="$(FAST_LIB_FILES)" \
	  ECO_SDC=$(FUNC_SDC) ECO_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules ECO_FILL_CELLS="$(FILL_CELLS)" \
	  $(call layout_script,$(ECO_DIR)/eco.tcl,$(ECO_FLOW_LOGS)/5_eco.log)
	cp $(ECO_FLOW_RESULTS)/5_route.sdc $(ECO_FLOW_RESULTS)/6_1_fill.sdc

$(ECO_FLOW_RESULTS)/6_final.odb: $(ECO_FLOW_RESULTS)/6_1_fill.odb
	rm -f $(ECO_FLOW_RESULTS)/6_final.*
	$(ORFS) FLOW_VARIANT=$(ECO_NAME) do-6_final.sdc do-6_report

$(ECO_FLOW_RESULTS)/6_final.gds: $(ECO_FLOW_RESULTS)/6_final.odb
	rm -f $@
	$(ORFS) FLOW_VARIANT=$(ECO_NAME) do-gds

$(ECO_FINAL_DIR)/$(DESIGN).%: $(ECO_FLOW_RESULTS)/6_final.odb $(ECO_FLOW_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $(ECO_FLOW_RESULTS)/6_final.$* $@

$(ECO_FLOW_RESULTS)/6_final.spef: $(ECO_FLOW_RESULTS)/6_final.odb ;

# Gate-level comparison with the release netlist
eco-compare: $(ECO_BUILD)/compare.txt

$(ECO_BUILD)/compare.txt: $(FINAL_DIR)/$(DESIGN).v $(ECO_FINAL_DIR)/$(DESIGN).v scripts/compare_netlists.py
	python3 scripts/compare_netlists.py $(FINAL_DIR)/$(DESIGN).v $(ECO_FINAL_DIR)/$(DESIGN).v > $@.tmp
	mv $@.tmp $@
	@cat $@

# Equivalence
include tools/eco.mk

eco-equivalence: $(ECO_EQUIVALENCE_PASSES)

# Sign-off of the patched copy's RTL and testbench, as CI runs it
eco-signoff-rtl: $(ECO_SOURCE)/design.json
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/eco_rtl

# Reports and hand-off views
# The ECO's layout is release 1.1. Its reports run on its own files, with the
# patched testbench for the workload. Scan chains and the floorplan are those
# of release 1.0, which the ECO keeps.
ECO_REPORT_INPUTS = REPORT_DIR=$(ECO_BUILD)/reports REPORT_DEF=$(ECO_FINAL_DIR)/$(DESIGN).def \
  REPORT_NETLIST=$(ECO_FINAL_DIR)/$(DESIGN).v REPORT_GDS=$(ECO_FINAL_DIR)/$(DESIGN).gds \
  REPORT_SPEF_SLOW=$(ECO_FLOW_RESULTS)/6_final.spef REPORT_SPEF_FAST=$(ECO_FLOW_RESULTS)/6_final.spef \
  WORKLOAD_SOURCES="$(addprefix $(ECO_SOURCE)/,rtl/qpx_pkg.sv tb/qpx_ref_model.sv tb/qpx_tb.sv)"

eco-reports: eco
	$(MAKE) --no-print-directory reports $(ECO_REPORT_INPUTS)

handoff-1.1: eco
	$(MAKE) --no-print-directory handoff-views $(ECO_REPORT_INPUTS) HANDOFF_DIR=$(BUILD)/handoff_1.1

handoff-1.0: final
	$(MAKE) --no-print-directory handoff-views HANDOFF_DIR=$(BUILD)/handoff_1.0
