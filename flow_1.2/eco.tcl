# Repair on the routed database as in release 1.0, with the delay cells freed

# First round: release 1.0's repair without its hold repair
# Hold is left to the second round, whose repair pads only the ends that
# miss the margin. Release 1.0's round also pads ends that meet it, 900
# buffers where 218 ends missed in a trial.
source $::env(QPX_RELEASE_DIR)/delay_cells.tcl
set routed_hold_margin $::env(ECO_HOLD_MARGIN)
set ::env(ECO_HOLD_MARGIN) -1e9
source $::env(QPX_FROZEN_FLOW)/eco.tcl
set ::env(ECO_HOLD_MARGIN) $routed_hold_margin

# Second round: power recovery on extracted wires
# Global routes read setup 20 to 45 ps worse than the routed wires do, so the
# recovery on them leaves slack that only the routed block shows (34.6 ps at
# SS in a trial, against a recovery margin of 12 ps). The routed block is
# extracted again and gives that slack to smaller and higher-Vt cells, with
# the port buffers kept as they are.
#
# The same round repairs slew. The hold repair runs after the design repair,
# and a delay cell that it puts on a long wire can leave a slew over the
# grade's 150 ps (226 ps at SS in a trial). The IB outputs take the 5 fF that
# scan shift puts on them, where the functional constraints give them 3 fF.
# Hold is mended last.
set_load 5 [get_ports ib_* -filter "direction == output"]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_eco_recover.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_eco_recover.spef
}
puts [format "eco: second round from setup %.1f ps, hold %.1f ps, %d slew violations" \
  [worst_slack -max] [worst_slack -min] [sta::max_slew_violation_count]]

source $::env(QPX_RELEASE_DIR)/port_buffers.tcl
set port_buffers [port_buffers]

source $::env(REPAIR_OPTIONS_TCL)
global_route -start_incremental
keep_cells $port_buffers true
repair_timing -recover_power 100 -setup_margin $::env(ECO_RECOVER_SETUP_MARGIN) \
  {*}$::qpx_recover_options
keep_cells $port_buffers false
repair_design -slew_margin 10
repair_timing -hold -hold_margin $routed_hold_margin {*}$::qpx_hold_repair_options
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_recover_drc.rpt -verbose 1
if {![design_is_routed]} {
  error "eco: nets left unrouted after the second round"
}
