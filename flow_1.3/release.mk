# Release 1.3: spare cells in the routed release 1.2 layout
#
#   make release-1.3              the spares stage on release 1.2's routed database, to GDS
#   make release-1.3-equivalence  its final netlist against the patched RTL
#   make release-1.3-reports      the project's reports and the spare report on its layout
#   make spare-report             the spare report alone
#   make handoff                  the hand-off views of release 1.3
#   make handoff-1.2              the hand-off views of release 1.2
#
# The stage edits release 1.2's routed database as a flow variant of its
# own, inside release 1.2's flow folder, so it runs in release 1.2's make
# with that release's configuration and thread count. The results are
# copied to build/release_1.3/final.

R13_DIR := $(BUILD)/release_1.3
R13_VARIANT := spares
R13_SIGNOFF_CONFIG := signoff/$(DESIGN)_r13.toml
R13_FLOW_RESULTS = $(FLOW_WORK)/results/asap7/$(DESIGN)/$(R13_VARIANT)
R13_FLOW_LOGS = $(FLOW_WORK)/logs/asap7/$(DESIGN)/$(R13_VARIANT)
R13_FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/$(DESIGN)/$(R13_VARIANT)

R13_MAKE = $(R12_MAKE) R13_DIR=$(abspath $(R13_DIR)) R13_INNER=1

.PHONY: release-1.3 release-1.3-layout release-1.3-equivalence release-1.3-reports spare-report \
  handoff-1.2 picture-1.3

release-1.3: $(ECO_SOURCE)/design.json
	$(R13_MAKE) release-1.3-layout

# Stage
# Defined inside release 1.2's make alone, where FLOW_RESULTS, FINAL_DIR,
# ORFS and THREADS are that release's. In the top-level make the same rules
# would edit release 1.0's database.
ifdef R13_INNER
release-1.3-layout: $(R13_DIR)/final/$(DESIGN).def $(R13_DIR)/final/$(DESIGN).v $(R13_DIR)/final/$(DESIGN).gds

$(R13_DIR)/stamps/layout: FORCE $(FINAL_DIR)/$(DESIGN).def $(FINAL_DIR)/$(DESIGN).v
	@mkdir -p $(@D)
	@$(STAMP) $@ --file $(FINAL_DIR)/$(DESIGN).def $(FINAL_DIR)/$(DESIGN).v flow_1.3/spares.tcl \
	  --value threads=$(THREADS) $(call settings,FILL_CELLS)

$(R13_FLOW_RESULTS)/6_1_fill.odb: $(R13_DIR)/stamps/layout
	rm -rf $(R13_FLOW_RESULTS) $(R13_FLOW_LOGS) $(R13_FLOW_REPORTS)
	mkdir -p $(R13_FLOW_RESULTS) $(R13_FLOW_LOGS) $(R13_FLOW_REPORTS)
	cp $(FLOW_RESULTS)/5_route.sdc $(R13_FLOW_RESULTS)/5_route.sdc
	env SPARE_START_DB=$(FLOW_RESULTS)/6_final.odb SPARE_RESULT_DB=$@ SPARE_REPORTS=$(R13_FLOW_REPORTS) \
	  SPARE_FILL_CELLS="$(FILL_CELLS)" \
	  $(call layout_script,flow_1.3/spares.tcl,$(R13_FLOW_LOGS)/5_spares.log)
	cp $(R13_FLOW_RESULTS)/5_route.sdc $(R13_FLOW_RESULTS)/6_1_fill.sdc

$(R13_FLOW_RESULTS)/6_final.odb: $(R13_FLOW_RESULTS)/6_1_fill.odb
	rm -f $(R13_FLOW_RESULTS)/6_final.*
	$(ORFS) FLOW_VARIANT=$(R13_VARIANT) do-6_final.sdc do-6_report

$(R13_FLOW_RESULTS)/6_final.gds: $(R13_FLOW_RESULTS)/6_final.odb
	rm -f $@
	$(ORFS) FLOW_VARIANT=$(R13_VARIANT) do-gds

$(R13_FLOW_RESULTS)/6_final.spef: $(R13_FLOW_RESULTS)/6_final.odb ;

$(R13_DIR)/final/$(DESIGN).%: $(R13_FLOW_RESULTS)/6_final.odb $(R13_FLOW_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $(R13_FLOW_RESULTS)/6_final.$* $@
endif

# Equivalence
include tools/release_1.3.mk

release-1.3-equivalence: $(ECO_SOURCE)/design.json
	$(R13_MAKE) release-1.3-proof

.PHONY: release-1.3-proof
release-1.3-proof: $(R13_EQUIVALENCE_PASS)

# Frozen check and equivalence for CI
# The stage runs on release 1.2's routed database, which CI builds for that
# release's proofs, and sign-off compares the result with it.
release-1.3-ci: release-1.3
	signoff run $(R13_SIGNOFF_CONFIG) --only frozen --out $(BUILD)/signoff/r13_frozen

# Reports and hand-off views
# The spares change neither the floorplan nor the chains, so release 1.2's
# serve, and the workload is the patched testbench's.
R13_REPORT_INPUTS = REPORT_DIR=$(abspath $(R13_DIR))/reports REPORT_DEF=$(abspath $(R13_DIR))/final/$(DESIGN).def \
  REPORT_NETLIST=$(abspath $(R13_DIR))/final/$(DESIGN).v REPORT_GDS=$(abspath $(R13_DIR))/final/$(DESIGN).gds \
  REPORT_SPEF_SLOW=$(R13_SPEF) REPORT_SPEF_FAST=$(R13_SPEF)
R13_SPEF = $(abspath $(R12_BUILD))/flow/results/asap7/$(DESIGN)/$(R13_VARIANT)/6_final.spef

release-1.3-reports: release-1.3
	$(R13_MAKE) -k reports power-groups spare-report-run $(R12_REPORT_INPUTS) $(R13_REPORT_INPUTS)

spare-report: release-1.3
	$(R13_MAKE) spare-report-run $(R12_REPORT_INPUTS) $(R13_REPORT_INPUTS)

# Spare report
# Every placed cell must have a spare of each kind within the plan's radius
# R along the wires (specification, Release 1.3).
SPARE_RADIUS_UM := 18
TYPICAL_RVT_LIB_FILES = $(foreach unit,AO INVBUF OA SEQ SIMPLE,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(unit)_RVT_TT_nldm_*.lib*))

.PHONY: spare-report-run
spare-report-run: $(REPORT_DIR)/spare_report.pass

$(REPORT_DIR)/spare_report.pass: $(REPORT_DEF) scripts/spare_report.py scripts/eco_windows.py
	@mkdir -p $(@D)
	@rm -f $@
	python3 scripts/spare_report.py --def $(REPORT_DEF) $(addprefix --lef ,$(REPORT_LEFS)) \
	  $(addprefix --liberty ,$(TYPICAL_RVT_LIB_FILES)) --radius $(SPARE_RADIUS_UM) > $(REPORT_DIR)/spare_report.log 2>&1 \
	  || { grep -E '^(PASS|FAIL) ' $(REPORT_DIR)/spare_report.log || tail -n 20 $(REPORT_DIR)/spare_report.log; exit 1; }
	@$(call report_verdict,$(REPORT_DIR)/spare_report.log)
	touch $@

# Hand-off views of release 1.3, and of release 1.2 under a target of its own.
# The chip top reads release 1.2's abstract, so release 1.3's must equal it.
handoff: release-1.3 handoff-1.2
	$(R13_MAKE) handoff-views $(R12_REPORT_INPUTS) $(R13_REPORT_INPUTS) HANDOFF_DIR=$(abspath $(BUILD))/handoff
	@mkdir -p $(BUILD)/handoff/checks
	@rm -f $(BUILD)/handoff/checks/abstract_1.2.pass
	if cmp -s $(BUILD)/handoff_1.2/$(DESIGN).lef $(BUILD)/handoff/$(DESIGN).lef; then \
	  echo "PASS abstract: $(BUILD)/handoff/$(DESIGN).lef equals release 1.2's"; \
	else \
	  diff $(BUILD)/handoff_1.2/$(DESIGN).lef $(BUILD)/handoff/$(DESIGN).lef | head -n 20; \
	  echo "FAIL abstract: $(BUILD)/handoff/$(DESIGN).lef differs from release 1.2's"; exit 1; \
	fi
	touch $(BUILD)/handoff/checks/abstract_1.2.pass

handoff-1.2: release-1.2
	$(R12_MAKE) handoff-views $(R12_REPORT_INPUTS) HANDOFF_DIR=$(abspath $(BUILD))/handoff_1.2

# Layout picture of release 1.3 with the spares marked, beside those of 1.0 and 1.2
picture-1.3: release-1.3 scripts/layout_picture.tcl
	rm -f runs/layout_1.3.png
	env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(R13_DIR)/final/$(DESIGN).def PICTURE_PNG=runs/layout_1.3.png \
	  PICTURE_SPARES='spare_*' openroad -gui -no_init scripts/layout_picture.tcl > $(R13_DIR)/picture.log 2>&1
	@test -s runs/layout_1.3.png

# Rehearsal of a metal-only fix
# Once, on a copy of the routed release 1.3 layout: in each slice one gate
# of the slow-path decision gives way to a spare of the same function. Only
# the changed nets are routed, in a session in which every other net is held
# as a special net, and their wiring is spliced into the edited DEF.
R13_REHEARSAL_DIR = $(abspath $(R13_DIR))/rehearsal
R13_REHEARSAL_WORK = $(R13_REHEARSAL_DIR)/work
R13_REHEARSAL_CONFIG := signoff/$(DESIGN)_r13_rehearsal.toml
R13_REHEARSAL_LEFS = $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)
# The flow's signal layers
R13_REHEARSAL_LAYERS := MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7

.PHONY: rehearsal rehearsal-layout
rehearsal: release-1.3
	$(R13_MAKE) rehearsal-layout
	signoff run $(R13_REHEARSAL_CONFIG) --only logic,timing -j 4 --out $(BUILD)/signoff/r13_rehearsal

ifdef R13_INNER
rehearsal-layout: $(R13_REHEARSAL_DIR)/final/$(DESIGN).v

$(R13_REHEARSAL_DIR)/final/$(DESIGN).def: $(R13_DIR)/final/$(DESIGN).def flow_1.3/rehearsal.tcl flow_1.3/held_route.tcl \
  scripts/def_splice.py
	rm -rf $(R13_REHEARSAL_DIR)
	mkdir -p $(R13_REHEARSAL_WORK)/reports $(@D)
	env REHEARSAL_LEFS="$(R13_REHEARSAL_LEFS)" REHEARSAL_START_DEF=$< REHEARSAL_PATCHED_DEF=$(R13_REHEARSAL_WORK)/patched.def \
	  REHEARSAL_CHANGED_NETS=$(R13_REHEARSAL_WORK)/changed_nets.txt \
	  $(call open_script,flow_1.3/rehearsal.tcl,$(R13_REHEARSAL_WORK)/rehearsal.log)
	python3 scripts/def_splice.py hold --def $(R13_REHEARSAL_WORK)/patched.def --nets $(R13_REHEARSAL_WORK)/changed_nets.txt \
	  --lef $(TECH_LEF) --out $(R13_REHEARSAL_WORK)/held.def > $(R13_REHEARSAL_WORK)/hold.log 2>&1 \
	  || { tail -n 20 $(R13_REHEARSAL_WORK)/hold.log; exit 1; }
	env REHEARSAL_LEFS="$(R13_REHEARSAL_LEFS)" REHEARSAL_HELD_DEF=$(R13_REHEARSAL_WORK)/held.def \
	  REHEARSAL_CHANGED_NETS=$(R13_REHEARSAL_WORK)/changed_nets.txt REHEARSAL_REPORTS=$(R13_REHEARSAL_WORK)/reports \
	  REHEARSAL_ROUTED_DEF=$(R13_REHEARSAL_WORK)/routed.def $(R13_REHEARSAL_LAYERS) \
	  $(call open_script,flow_1.3/held_route.tcl,$(R13_REHEARSAL_WORK)/held_route.log)
	python3 scripts/def_splice.py splice --def $(R13_REHEARSAL_WORK)/patched.def --routed $(R13_REHEARSAL_WORK)/routed.def \
	  --nets $(R13_REHEARSAL_WORK)/changed_nets.txt --out $@.tmp > $(R13_REHEARSAL_WORK)/splice.log 2>&1 \
	  || { tail -n 20 $(R13_REHEARSAL_WORK)/splice.log; exit 1; }
	python3 scripts/def_splice.py compare --start $< --end $@.tmp --lef $(TECH_LEF) \
	  --nets $(R13_REHEARSAL_WORK)/changed_nets.txt > $(R13_REHEARSAL_DIR)/compare.txt 2>&1 \
	  || { cat $(R13_REHEARSAL_DIR)/compare.txt; exit 1; }
	cat $(R13_REHEARSAL_DIR)/compare.txt
	mv $@.tmp $@

$(R13_REHEARSAL_DIR)/final/$(DESIGN).v: $(R13_REHEARSAL_DIR)/final/$(DESIGN).def flow_1.3/rehearsal_netlist.tcl
	env REHEARSAL_LEFS="$(R13_REHEARSAL_LEFS)" REHEARSAL_DEF=$< REHEARSAL_NETLIST=$@ \
	  REHEARSAL_MEMORY_LIB=$(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
	  $(call open_script,flow_1.3/rehearsal_netlist.tcl,$(R13_REHEARSAL_WORK)/netlist.log)
	python3 scripts/compare_netlists.py $(R13_DIR)/final/$(DESIGN).v $@ > $(R13_REHEARSAL_DIR)/netlist_compare.txt
	cat $(R13_REHEARSAL_DIR)/netlist_compare.txt
endif
