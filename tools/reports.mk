# Simulator runs of the reports, included by scripts/reports.mk
#
# Poppy runs the netlist with the kit's cell models, without their specify
# blocks. Its times (-timeout, --activity-from) are in ticks of 1 ps.

POPPY ?= poppy
NETLIST_SIM = $(POPPY) sim -nospecify --threads $(THREADS) --build-threads $(THREADS)
MEMORY_MODEL ?= sim/fakeram_256x128.sv
NETLIST_SOURCES = -f $(SIM_CELL_DIR)/cells.f $(MEMORY_MODEL) $(REPORT_NETLIST)
WORKLOAD_SOURCES = rtl/qpx_pkg.sv tb/qpx_ref_model.sv tb/qpx_tb.sv

# Workload on the netlist, whole, for its windows and verdict
$(POWER_DIR)/workload.log: $(REPORT_NETLIST) $(SIM_CELL_DIR)/cells.f $(WORKLOAD_SOURCES)
	@mkdir -p $(@D)
	$(NETLIST_SIM) $(NETLIST_SOURCES) $(WORKLOAD_SOURCES) --top qpx_tb +test=workload $(POWER_PERIOD) \
	  > $@.tmp 2>&1 || { grep -v 'names an instance and a net' $@.tmp | tail -n 20; exit 1; }
	mv $@.tmp $@

# Net activity of one window
# --activity-from starts the count at the window, and -timeout ends the run at
# its end. A run ended so exits 1, and its status file says "timeout TICK" on
# its second line, which must lie within one core period of the window's end.
$(POWER_DIR)/%.nets.saif: $(POWER_DIR)/windows.txt $(REPORT_NETLIST) $(SIM_CELL_DIR)/cells.f $(WORKLOAD_SOURCES)
	rm -f $@ $@.tmp $(POWER_DIR)/$*.status
	set -- $$(awk '$$1 == "$*" { print $$2 * 1000, $$3 * 1000 }' $<); \
	test $$# -eq 2 || { echo "no $* window in $<"; exit 1; }; \
	$(NETLIST_SIM) $(NETLIST_SOURCES) $(WORKLOAD_SOURCES) --top qpx_tb +test=workload $(POWER_PERIOD) \
	  --activity $@.tmp --activity-scope qpx_tb.dut --activity-from $$1 -timeout $$2 \
	  --status $(POWER_DIR)/$*.status --status-ended > $(POWER_DIR)/$*.log 2>&1; \
	awk -v end=$$2 'NR == 2 && $$1 == "timeout" && $$2 <= end && $$2 > end - $(CORE_PERIOD_PS) { found = 1 } \
	  END { exit !found }' $(POWER_DIR)/$*.status \
	  || { echo "the $* run did not end at its window"; cat $(POWER_DIR)/$*.status; tail -n 20 $(POWER_DIR)/$*.log; exit 1; }
	mv $@.tmp $@

# Scan shift through every chain
$(SCAN_DIR)/shift.log: $(REPORT_NETLIST) $(SIM_CELL_DIR)/cells.f $(SCAN_DIR)/scan_chains.svh rtl/qpx_pkg.sv \
  scripts/scan_shift_tb.sv
	$(NETLIST_SIM) $(NETLIST_SOURCES) rtl/qpx_pkg.sv scripts/scan_shift_tb.sv -I $(SCAN_DIR) --top scan_shift_tb \
	  > $@.tmp 2>&1 || { grep -E '^(FAIL|SCAN)|rror' $@.tmp | head -n 20; exit 1; }
	mv $@.tmp $@
