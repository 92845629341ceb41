# Release 1.2: a new layout of the release 1.1 function with power and area recovery
#
#   make release-1.2        synthesis of the patched RTL and its layout to GDS under build/release_1.2/
#   make release-1.2-ci     its flow through placement with the checks that CI runs on release 1.0
#   make release-1.2-equivalence   its synthesized, placed and final netlists against the patched RTL
#   make release-1.2-reports       the project's reports on its layout
#   make handoff            the hand-off views of release 1.2
#
# The release's own make runs the top-level Makefile again in a build folder
# of its own, with this folder's configuration and hooks, the patched RTL of
# release 1.1 and a thread count of its own, so that it can build beside
# release 1.0 within the machine's 15 cores.

R12_BUILD := $(BUILD)/release_1.2
R12_THREADS := 7
R12_FLOW_RESULTS := $(abspath $(R12_BUILD))/flow/results/asap7/$(DESIGN)/base
R12_SIGNOFF_CONFIG := signoff/$(DESIGN)_r12.toml
R12_CHAINS := $(R12_FLOW_RESULTS)/scan_chains_cts.tsv


R12_MAKE = $(MAKE) --no-print-directory -f Makefile BUILD=$(R12_BUILD) THREADS=$(R12_THREADS) \
  FLOW_CONFIG=flow_1.2/config.mk RTL_FILES="$(ECO_RTL_FILES)" SIGNOFF_CONFIG=$(R12_SIGNOFF_CONFIG) \
  FLOW_HOOKS="$(FLOW_HOOKS) flow_1.2/scan_swap.tcl" \
  CTS_HOOKS="$(CTS_HOOKS) flow_1.2/cts.tcl flow_1.2/payload_gates.tcl flow_1.2/cts_repair.tcl flow_1.2/scan_order.tcl flow_1.2/netlist.tcl \
    tools/repair_options.tcl" \
  ROUTE_HOOKS="$(ROUTE_HOOKS) flow_1.2/route_check.tcl flow_1.2/port_buffers.tcl" \
  ECO_HOOKS="$(ECO_HOOKS) flow_1.2/eco.tcl flow_1.2/delay_cells.tcl flow_1.2/port_buffers.tcl tools/repair_options.tcl" \
  ECO_SETTINGS="$(ECO_SETTINGS) ECO_RECOVER_SETUP_MARGIN" \
  ROUTE_SETTINGS="$(ROUTE_SETTINGS) SKIP_INCREMENTAL_REPAIR RECOVER_SETUP_MARGIN"

R12_REPORT_INPUTS = REPORT_CHAINS=$(R12_CHAINS) HOLD_BUFFER_MAX=$(R12_HOLD_BUFFER_MAX) \
  WORKLOAD_SOURCES="$(addprefix $(ECO_SOURCE)/,rtl/qpx_pkg.sv tb/qpx_ref_model.sv tb/qpx_tb.sv)"

# Half of release 1.0's 4,338 hold buffers
R12_HOLD_BUFFER_MAX := 2169

.PHONY: release-1.2 release-1.2-ci release-1.2-equivalence release-1.2-reports picture-1.2

release-1.2: $(ECO_SOURCE)/design.json
	$(R12_MAKE) final

release-1.2-ci: $(ECO_SOURCE)/design.json
	$(R12_MAKE) flow-ci signoff-early

release-1.2-equivalence: $(ECO_SOURCE)/design.json
	$(R12_MAKE) equivalence

release-1.2-reports: release-1.2
	$(R12_MAKE) -k reports power-groups $(R12_REPORT_INPUTS)

handoff: release-1.2
	$(R12_MAKE) handoff-views $(R12_REPORT_INPUTS) HANDOFF_DIR=$(BUILD)/handoff

# Layout picture of release 1.2, committed under runs/ beside release 1.0's
picture-1.2: release-1.2 scripts/layout_picture.tcl
	rm -f runs/layout_1.2.png
	env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(R12_BUILD)/final/$(DESIGN).def PICTURE_PNG=runs/layout_1.2.png \
	  openroad -gui -no_init scripts/layout_picture.tcl > $(R12_BUILD)/picture.log 2>&1
	@test -s runs/layout_1.2.png
