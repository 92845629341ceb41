# Worst setup slack of the routed qpx_engine by unit, in the functional mode at one corner

foreach library $env(SLACK_LIBS) {
  read_liberty $library
}
read_verilog $env(SLACK_NETLIST)
link_design qpx_engine

set ::clock_tree_built 1
read_spef $env(SLACK_SPEF)
read_sdc $env(SLACK_SDC)
set_propagated_clock [all_clocks]
read_spef $env(SLACK_SPEF)
set grade_file $env(SLACK_GRADE)
source [file join [file dirname [info script]] grade_derates.tcl]

puts "Setup slack by unit, functional mode"
puts "netlist $env(SLACK_NETLIST)"
puts "parasitics $env(SLACK_SPEF)"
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
set failed 0
foreach {unit patterns} $units {
  set pins {}
  foreach pin $data_pins {
    set name [get_full_name $pin]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend pins $pin
        break
      }
    }
  }
  if {[llength $pins] == 0} {
    puts "FAIL $unit: no register matched"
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
exit [expr {$failed > 0}]
