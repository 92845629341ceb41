# scan_out check of the release 1.8 testbench on the routed netlist
#
#   make scan-out-netlist          passes on the netlist and fails on a copy without one chain's scan_out gate
#   make scan-out-netlist SCAN_OUT_NETLIST=FILE SCAN_OUT_CHAINS=TABLE   another routed netlist and its chain table
#
# The netlist is release 1.8's from make release-1.8, and the chain table is
# traced from its layout. SCAN_OUT_CHAINS= leaves the chain ends unchecked.

SCAN_OUT_NETLIST ?= $(R18_DIR)/final/$(DESIGN).v
SCAN_OUT_CHAINS ?= $(R18_DIR)/chains/scan_chains.tsv
SCAN_OUT_DESIGN ?= $(R18_SOURCE)/design.json
SCAN_OUT_BUILD ?= $(BUILD)/scan_out_netlist

# Test and chain
# In release 1.8's layout chain 4 ends on u_slice1.u_lock_buffer.entry_pair,
# a data flop without reset, so the ungated port is unknown from the first
# checked cycle.
SCAN_OUT_TEST ?= reserved_opcode
SCAN_OUT_CHAIN ?= 4
SCAN_OUT_MESSAGE := scan_out is

SCAN_OUT_UNGATE = python3 scripts/ungate_scan_out.py $(addprefix --lef ,$(R16_LEFS)) --chain $(SCAN_OUT_CHAIN)
SCAN_OUT_BENCH = $(MAKE) --no-print-directory -f tools/bench.mk bench-netlist-$(SCAN_OUT_TEST) \
  BENCH_DESIGN=$(SCAN_OUT_DESIGN) BENCH_CELLS=$(SIM_CELL_DIR)/cells.f MEMORY_MODEL=$(R16_MEMORY_MODEL) \
  BENCH_PERIOD=+period_ns=1.0

.PHONY: scan-out-netlist scan-out-netlist-intact scan-out-netlist-ungated
scan-out-netlist: scan-out-netlist-intact scan-out-netlist-ungated
	@echo "scan_out check: $(SCAN_OUT_TEST) passed on $(SCAN_OUT_NETLIST) and failed without the gate of chain $(SCAN_OUT_CHAIN)"

scan-out-netlist-intact: $(SCAN_OUT_DESIGN) $(SIM_CELL_DIR)/cells.f $(SCAN_OUT_NETLIST)
	$(SCAN_OUT_BENCH) BENCH_NETLIST=$(SCAN_OUT_NETLIST) BENCH_BUILD=$(SCAN_OUT_BUILD)/intact BENCH_FAIL_MESSAGE=

# Ungated copy
# It is written on every call, since the netlist can be changed on the
# command line. The script must then refuse its own output.
scan-out-netlist-ungated: $(SCAN_OUT_DESIGN) $(SIM_CELL_DIR)/cells.f $(SCAN_OUT_NETLIST) $(SCAN_OUT_CHAINS)
	@mkdir -p $(SCAN_OUT_BUILD)
	$(SCAN_OUT_UNGATE) $(SCAN_OUT_NETLIST) $(if $(SCAN_OUT_CHAINS),--chains $(SCAN_OUT_CHAINS)) \
	  --output $(SCAN_OUT_BUILD)/ungated.v > $(SCAN_OUT_BUILD)/ungate.log 2>&1 \
	  || { cat $(SCAN_OUT_BUILD)/ungate.log; exit 1; }
	@cat $(SCAN_OUT_BUILD)/ungate.log
	! $(SCAN_OUT_UNGATE) $(SCAN_OUT_BUILD)/ungated.v --output $(SCAN_OUT_BUILD)/again.v > $(SCAN_OUT_BUILD)/again.log 2>&1
	grep 'not by a two-input AND gate' $(SCAN_OUT_BUILD)/again.log
	$(SCAN_OUT_BENCH) BENCH_NETLIST=$(SCAN_OUT_BUILD)/ungated.v BENCH_BUILD=$(SCAN_OUT_BUILD)/ungated \
	  BENCH_FAIL_MESSAGE='$(SCAN_OUT_MESSAGE)'
