# Power recovery on the global routes, then the check of release 1.0

# Port buffers
# The port buffers keep their sizes. They drive the chip's wires, whose
# loads differ between the modes (scan shift puts 5 fF on every output, the
# functional constraints 3 fF on the IB side), and recovery under one mode
# left an IB output at 178 ps of slew in scan shift in a trial.
source $::env(QPX_RELEASE_DIR)/port_buffers.tcl
set port_buffers [port_buffers]
keep_cells $port_buffers true

estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -recover_power 100 -setup_margin $::env(RECOVER_SETUP_MARGIN)
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
keep_cells $port_buffers false

source $::env(QPX_FROZEN_FLOW)/route_check.tcl
