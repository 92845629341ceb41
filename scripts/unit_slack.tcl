# Worst setup slack of qpx_engine by unit, in the functional mode at one corner

# Layout
# A placed database (SLACK_DB) gets its parasitics estimated from placement
# and ideal clocks, as in the timing target. Otherwise the routed netlist is
# read with its SPEF and propagated clocks.
if {[info exists env(SLACK_LEFS)]} {
  foreach lef $env(SLACK_LEFS) {
    read_lef $lef
  }
}
foreach library $env(SLACK_LIBS) {
  read_liberty $library
}
set placed [info exists env(SLACK_DB)]
if {$placed} {
  read_db $env(SLACK_DB)
} else {
  read_verilog $env(SLACK_NETLIST)
  link_design qpx_engine
}

# Clock gates held open by a tie cell
# Their tied enable and test-enable pins are disconnected in this session, so
# that they carry no constant. With a constant 1 on the enable, the condition
# of the gate's falling-only arc disables its default arc too, and OpenROAD's
# timer passes no rising edge to the registers behind the gate. The layout is
# never written. The constraints come afterwards, so that the port budgets
# count these registers, and the SPEF reads warn about the loose pins.
set released 0
foreach tie [get_cells -hierarchical * -filter "ref_name =~ TIEHI*"] {
  set net [get_nets -of_objects [get_pins -of_objects $tie -filter "direction == output"]]
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set gate [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $gate ref_name]] && [get_property $pin lib_pin_name] in {ENA SE}} {
      disconnect_pin $net $pin
      incr released
    }
  }
}

# Constraints and parasitics
if {$placed} {
  read_sdc $env(SLACK_SDC)
  source $env(SLACK_RC)
  estimate_parasitics -placement
  set parasitics "estimated from placement"
} else {
  set ::clock_tree_built 1
  read_spef $env(SLACK_SPEF)
  read_sdc $env(SLACK_SDC)
  set_propagated_clock [all_clocks]
  read_spef $env(SLACK_SPEF)
  set parasitics $env(SLACK_SPEF)
}
set grade_file $env(SLACK_GRADE)
source [file join [file dirname [info script]] grade_derates.tcl]

puts "Setup slack by unit, functional mode"
puts [expr {$placed ? "database $env(SLACK_DB)" : "netlist $env(SLACK_NETLIST)"}]
puts "parasitics $parasitics"
puts "tied clock-gate pins disconnected: $released"
puts ""

# Units by the names of their registers
# The slice pipeline is flat, so its stages go by register prefix.
set units {
  "slow-path decision"   {u_slice*.sel_request* u_slice*.rd_desc* u_slice*.sel_desc*}
  "output formatting"    {u_slice*.fmt_*}
  "translate"            {u_slice*.mod_*}
  "context loop"         {u_slice*.wb_* u_slice*.g_bank*}
  "lock buffer"          {u_slice*.u_lock_buffer.*}
  "arbiter"              {u_slice*.u_arbiter.* u_slice*.rd_index* u_slice*.sel_index*}
  "ingress buffers"      {u_slice*.u_ib_rx_buffer.* u_slice*.u_eth_rx_buffer.*}
  "output queues"        {u_slice*.u_ib_tx_queue.* u_slice*.u_eth_tx_queue.*}
  "register port"        {u_reg_port.* u_cmd_crossing.*}
}
set data_pins [all_registers -data_pins]
set data_names [lmap pin $data_pins {get_full_name $pin}]
set failed 0
foreach {unit patterns} $units {
  set pins {}
  set hits {}
  foreach pattern $patterns {
    dict set hits $pattern 0
  }
  foreach pin $data_pins name $data_names {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend pins $pin
        dict incr hits $pattern
        break
      }
    }
  }
  set empty [dict keys [dict filter $hits value 0]]
  if {[llength $empty] > 0} {
    puts "FAIL $unit: no register matches $empty"
    incr failed
    continue
  }
  set path [lindex [find_timing_paths -to $pins -path_delay max] 0]
  if {$path eq ""} {
    puts "FAIL $unit: no timed path"
    incr failed
    continue
  }
  puts [format "%-20s %6d pins  worst setup %7.1f ps  at %s" $unit [llength $pins] \
    [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

# Memory paths
# Into the macros' address, write data and enable pins, and out of their
# read data. Every macro must have pins of each group.
set macros [get_cells -filter "ref_name =~ fakeram*" *]
puts ""
foreach {path_name direction pattern} {
  "memory address"    to   addr_in*
  "memory write data" to   wd_in*
  "memory enables"    to   ?e_in
  "memory read data"  from rd_out*
} {
  set pins {}
  set bare {}
  foreach macro $macros {
    set own [get_pins -of_objects $macro -filter "lib_pin_name =~ $pattern"]
    if {![llength $own]} {
      lappend bare [get_full_name $macro]
    }
    lappend pins {*}$own
  }
  if {![llength $macros] || [llength $bare]} {
    puts "FAIL $path_name: [llength $macros] macros, none of these pins on [join $bare {, }]"
    incr failed
    continue
  }
  if {$direction eq "to"} {
    set path [lindex [find_timing_paths -to $pins -path_delay max] 0]
  } else {
    set path [lindex [find_timing_paths -from $pins -path_delay max] 0]
  }
  if {$path eq ""} {
    puts "FAIL $path_name: no timed path"
    incr failed
    continue
  }
  puts [format "%-20s %6d pins  worst setup %7.1f ps  %s to %s" $path_name [llength $pins] \
    [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

if {$failed == 0} {
  puts "PASS [expr {[llength $units] / 2}] units and 4 memory paths timed"
}
exit [expr {$failed > 0}]
