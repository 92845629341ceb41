# Layout configuration of qpx_engine release 1.2: the release 1.0 flow with
# power and area recovery, on the synthesized netlist of release 1.1

export QPX_RELEASE_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
include $(QPX_RELEASE_DIR)/../flow/config.mk

export QPX_FROZEN_FLOW = $(FLOW_DIR)

# Floorplan
# The flops become RVT after the scan swap. The power report of release 1.1
# puts 10.4 of the 34.7 mW of its standard cells in the registers.
export POST_FLOORPLAN_TCL = $(QPX_RELEASE_DIR)/scan_swap.tcl

# Clock tree
# The leaf gates become RVT. After the tree the chains are stitched again in
# tree order, ahead of the repair. Hold is repaired behind the tree and at
# global routing only where it misses, and with its margin on the routed
# wires.
export PRE_CTS_TCL = $(QPX_RELEASE_DIR)/cts.tcl
export POST_CTS_TCL = $(QPX_RELEASE_DIR)/cts_repair.tcl
export HOLD_SLACK_MARGIN = 0

# Tree wires
# The tree toggles at idle too, and in release 1.1 it took 2.3 of the 3.8 mW
# of idle power. Every level of it down to the clock gates gets the wider
# spacing that the tree builder gives its upper half, to cut the coupling
# capacitance that it switches.
export CTS_ARGS += -apply_ndr full

# Routing
# The flow's repair on the global routes is left out. With a hold margin of
# 0 it still padded ends that met hold, with 1,482 buffers for 21 ends that
# missed. The hook recovers power on the global routes instead, giving the
# setup slack beyond its margin to smaller and higher-Vt cells (the flow's
# own recovery step stops with two corners loaded), and the repair on the
# routed wires mends what that leaves.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(QPX_RELEASE_DIR)/route_check.tcl
export RECOVER_SETUP_MARGIN = 12

# Repair on the routed database
# The delay cells are freed here. A second round recovers power on the
# extracted wires down to 20 ps of setup slack, which leaves room for
# sign-off's own extraction, and then repairs hold. With release 1.0's hold
# margin of 8 ps, the end-of-life report read 5.9 ps at FF in scan shift in
# a trial, since the wires of the new cells are routed after the repair, so
# the margin is 12 ps.
export PRE_FILLCELL_TCL = $(QPX_RELEASE_DIR)/eco.tcl
export ECO_HOLD_MARGIN = 12
export ECO_RECOVER_SETUP_MARGIN = 20
