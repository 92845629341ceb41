# Repair on the routed database of release 1.6: release 1.2's, after which
# the port-flop strips go back into their link regions

source [file join [file dirname [file normalize [info script]]] .. flow_1.2 eco.tcl]

# Third round: slew behind the hold cells
# Release 1.2's last hold repair put hold cells on scan links of the output
# queues' rings, whose routed wires are long, and 38 pins missed the grade's
# 150 ps at SS (357 ps at worst, run r41). The routed block is extracted
# again, the slew repaired, then setup, which the slew repair took to
# -13.2 ps in a trial, and hold once more with its margin.
proc extract_routed {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_eco_slew.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_eco_slew.spef
  }
}

extract_routed
puts [format "eco: third round from setup %.1f ps, hold %.1f ps, %d slew violations" \
  [worst_slack -max] [worst_slack -min] [sta::max_slew_violation_count]]
global_route -start_incremental
repair_design -slew_margin 10
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $routed_hold_margin {*}$::qpx_hold_repair_options
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_slew_drc.rpt -verbose 1
if {![design_is_routed]} {
  error "eco: nets left unrouted after the third round"
}
extract_routed
puts [format "eco: after the third round setup %.1f ps, hold %.1f ps, %d slew violations" \
  [worst_slack -max] [worst_slack -min] [sta::max_slew_violation_count]]

# Port-flop strips
# The strips hold the port flops through placement, the tree and every
# repair. Release 1.3's spare stage locks all cells and legalizes only the
# spares, and with a strip nested in its link region the legalizer stopped
# there (DPL-0038, 1,106 sites short). Nothing moves after this point but
# the spares, so the port flops rejoin their link region's group.
set block [ord::get_db_block]
set dissolved 0
foreach region [$block getRegions] {
  if {![regexp {^(link_(?:west|east)_[01])_ports$} [$region getName] -> outer]} {
    continue
  }
  set strip_group [lindex [$region getGroups] 0]
  set link_group [$block findGroup $outer]
  if {$link_group eq "NULL"} {
    error "eco: no link region group $outer"
  }
  foreach inst [$strip_group getInsts] {
    $strip_group removeInst $inst
    $link_group addInst $inst
  }
  odb::dbGroup_destroy $strip_group
  odb::dbRegion_destroy $region
  incr dissolved
}
if {$dissolved != 4} {
  error "eco: $dissolved port-flop strips found, 4 expected"
}
puts "eco: 4 port-flop strips back in their link regions"
