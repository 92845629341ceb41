# Scan chains in tree order, then timing repair behind the tree

source $::env(QPX_RELEASE_DIR)/scan_order.tcl

# Port budgets
# As in release 1.0, the constraints are read again with the tree in place.
set ::clock_tree_built 1
source $::env(QPX_FUNC_SDC)
estimate_parasitics -placement

# Setup, then hold
# Hold is repaired only where it misses on placement estimates. The margin
# is kept at the routed repair, where the wires are extracted; in release
# 1.0 the margin here and at global routing padded paths that the routed
# wires met anyway. Only hold repair may use the delay cells.
set delay_cells [get_lib_cells */HB*]
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
unset_dont_use $delay_cells
source $::env(REPAIR_OPTIONS_TCL)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$::qpx_hold_repair_options -verbose
set_dont_use $delay_cells

detailed_placement
check_placement -verbose
estimate_parasitics -placement
