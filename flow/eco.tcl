# ECO on the routed database, ahead of the filler cells

# Routed timing
# Setup, hold and slew are judged on extracted wires at both corners, as
# sign-off reads them, and repaired where they fall short of their margins.
# The constraints are read again so that the port budgets follow the routed
# tree's mean arrival, and the platform's dont_use list, which this step of
# the flow leaves out, keeps the delay cells away.
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_eco.spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# The loads of the constraints take effect only with the SPEF read again
set ::clock_tree_built 1
source $::env(QPX_FUNC_SDC)
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set_dont_use $::env(DONT_USE_CELLS)

# Port buffers
# Every switching port must meet a buffer before any logic. Timing repair can
# split an input's net between its port buffer and a gate, so each signal
# input other than a clock that drives anything but buffers or inverters
# gets a buffer of its own below.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set block [ord::get_db_block]
set unbuffered_ports {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  if {[$bterm getName] in $clock_ports} {
    continue
  }
  foreach load [$net getITerms] {
    if {![regexp {^(BUF|INV|HB)} [[[$load getInst] getMaster] getName]]} {
      lappend unbuffered_ports [$net getName]
      break
    }
  }
}
puts "eco: [llength $unbuffered_ports] input ports without their own buffer: $unbuffered_ports"

# Margins
# Sign-off's own extraction read a hold path 2.4 ps worse than this step
# did, and the slew on scan_mode's buffer chain 8% higher (150.5 ps against
# 139.3). Slacks that only just meet here are therefore repaired too, and
# slew keeps 10% of each limit in hand.
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set slew_margin 10
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
puts [format "eco: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" \
  $setup_slack $hold_slack [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

# Repair
# New and resized cells are legalized around the routed ones, and only the
# nets they touch are routed again. The design repair finds for itself
# whether any slew or load is short of its margin.
global_route -start_incremental
foreach net $unbuffered_ports {
  insert_buffer -buffer_cell $::env(ECO_PORT_BUFFER) -net $net -buffer_name port_buffer -net_name port_net
}

# Ports held by case analysis
# The timer gives the nets behind a port under set_case_analysis no real
# slew, while sign-off checks them as they switch. The design repair runs
# with that case analysis taken off, and it is put back before timing
# repair.
set held {}
foreach port [get_ports * -filter "direction == input"] {
  set value [sta::pin_case_logic_value [sta::find_pin [get_full_name $port]]]
  if {$value in {0 1}} {
    lappend held $port $value
    unset_case_analysis $port
  }
}
repair_design -slew_margin $slew_margin
foreach {port value} $held {
  set_case_analysis $value $port
}
if {$setup_slack < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin
}
if {$hold_slack < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
check_placement -verbose
global_route -end_incremental

# The final report extracts and times the result in a session of its own
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
if {![design_is_routed]} {
  error "eco: nets left unrouted after the ECO"
}
