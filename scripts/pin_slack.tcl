# Setup and hold slack at named register pins of the routed qpx_engine, in one mode at one corner

foreach library $env(PIN_LIBS) {
  read_liberty $library
}
read_verilog $env(PIN_NETLIST)
link_design qpx_engine

set ::clock_tree_built 1
read_spef $env(PIN_SPEF)
read_sdc $env(PIN_SDC)
set_propagated_clock [all_clocks]
read_spef $env(PIN_SPEF)
set grade_file $env(PIN_GRADE)
source [file join [file dirname [info script]] grade_derates.tcl]

puts "Slack at named pins, mode $env(PIN_MODE), corner $env(PIN_CORNER)"
puts "netlist $env(PIN_NETLIST)"
puts "parasitics $env(PIN_SPEF)"
puts ""

# Each line of PIN_LIST: a label and a pin. A clock pin gives its early and
# late clock arrival instead of slack.
set failed 0
set handle [open $env(PIN_LIST)]
foreach line [split [read $handle] "\n"] {
  if {[string trim $line] eq "" || [string match "#*" $line]} {
    continue
  }
  lassign $line label name
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    puts "FAIL $label: no pin $name"
    incr failed
    continue
  }
  if {[get_property $pin is_register_clock]} {
    puts [format "%-28s clock %9.1f ps early, %.1f ps late" $label [get_property $pin arrival_min_rise] \
      [get_property $pin arrival_max_rise]]
    continue
  }
  foreach {kind delay} {setup max hold min} {
    set path [lindex [find_timing_paths -to $pin -path_delay $delay] 0]
    if {$path eq ""} {
      puts "FAIL $label: no $kind path to $name"
      incr failed
      continue
    }
    set start [get_full_name [get_property $path startpoint]]
    puts [format "%-28s %-5s %9.1f ps  from %s" $label $kind [get_property $path slack] $start]
  }
}
close $handle
puts ""
puts [expr {$failed ? "FAIL pin_slack: $failed pins without a path" : "PASS pin_slack"}]
