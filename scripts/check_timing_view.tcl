# Port timing of a qpx_engine Liberty view against flat timing of the routed block

foreach library $env(CHECK_LIBS) {
  read_liberty $library
}

# Budgets against the clock port
# at_mean_arrival gives plain -clock budgets before the tree is marked built,
# so both sessions count from the port edge. Their register reference pins
# would exist in the flat netlist only.
set ::clock_tree_built 0

# Flat timing
# A first session times the routed netlist and writes each port's worst setup
# and hold slack. The view gets a session of its own, because its cell has the
# name of the netlist's top module.
if {$env(CHECK_STEP) eq "flat"} {
  read_verilog $env(CHECK_NETLIST)
  link_design qpx_engine
  read_spef $env(CHECK_SPEF)
  read_sdc $env(CHECK_SDC)
  set_propagated_clock [all_clocks]
  read_spef $env(CHECK_SPEF)
  set out [open $env(CHECK_PORTS) w]
  foreach port [get_ports *] {
    puts $out [list [get_full_name $port] [get_property $port direction] [get_property $port slack_max] \
      [get_property $port slack_min]]
  }
  close $out
  puts "flat slack of [llength [get_ports *]] ports written to $env(CHECK_PORTS)"
  exit
}

# Wrapper with the netlist's ports around one instance of the view
set handle [open $env(CHECK_NETLIST)]
set declarations {}
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?(\S+);} $line -> direction range name]} {
    lappend declarations [list $direction [string trim $range] $name]
  } elseif {[llength $declarations] > 0 && [regexp {^\s*(wire|[A-Za-z]\w*\s+\S+\s*\()} $line]} {
    break
  }
}
close $handle
set names [lmap declaration $declarations {lindex $declaration 2}]
set wrapper [file join $env(CHECK_WORK) view_wrapper.v]
set out [open $wrapper w]
puts $out "module qpx_engine_view ([join $names {, }]);"
foreach declaration $declarations {
  puts $out "  [join $declaration { }];"
}
puts $out "  qpx_engine u_view ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
puts $out "endmodule"
close $out

read_liberty $env(CHECK_VIEW)
read_verilog $wrapper
link_design qpx_engine_view
read_sdc $env(CHECK_SDC)
set_propagated_clock [all_clocks]

puts "Liberty view $env(CHECK_VIEW) against flat timing ($env(CHECK_PORTS))"
puts "constraints $env(CHECK_SDC), budgets from the clock port edge, tolerance $env(CHECK_TOLERANCE_PS) ps"
puts ""

# Flat slack of each port
set flat [dict create]
set handle [open $env(CHECK_PORTS)]
while {[gets $handle line] >= 0} {
  lassign $line name direction setup hold
  dict set flat $name [list $direction $setup $hold]
}
close $handle

# Port by port
# Clock ports are the related pins of every arc, so their own slack is the
# whole block's in the flat run. They are compared through the other ports.
set clocks [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set tolerance $env(CHECK_TOLERANCE_PS)
set misses {}
set compared 0
set unconstrained 0
set worst [dict create setup {0 none} hold {0 none}]
set rows {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clocks} {
    continue
  }
  if {![dict exists $flat $name]} {
    lappend misses [list $name "port of the view only"]
    continue
  }
  lassign [dict get $flat $name] direction flat_setup flat_hold
  dict unset flat $name
  set view_setup [get_property $port slack_max]
  set view_hold [get_property $port slack_min]
  foreach check {setup hold} flat_slack [list $flat_setup $flat_hold] view_slack [list $view_setup $view_hold] {
    set flat_inf [expr {$flat_slack eq "INF" || abs($flat_slack) > 1e20}]
    set view_inf [expr {$view_slack eq "INF" || abs($view_slack) > 1e20}]
    if {$flat_inf && $view_inf} {
      incr unconstrained
      continue
    }
    incr compared
    if {$flat_inf != $view_inf} {
      lappend misses [list $name "$check: flat $flat_slack, view $view_slack"]
      continue
    }
    set difference [expr {$view_slack - $flat_slack}]
    lappend rows [list $name $direction $check $flat_slack $view_slack $difference [expr {abs($difference)}]]
    if {abs($difference) <= $tolerance && abs($difference) > abs([lindex [dict get $worst $check] 0])} {
      dict set worst $check [list $difference $name]
    }
    if {abs($difference) > $tolerance} {
      lappend misses [list $name [format "%s: flat %.1f ps, view %.1f ps, view %+.1f ps" $check $flat_slack \
        $view_slack $difference]]
    }
  }
}
foreach name [dict keys $flat] {
  if {$name ni $clocks} {
    lappend misses [list $name "port of the netlist missing in the view"]
  }
}

# Largest differences
puts [format "%-22s %-6s %-5s %10s %10s %8s" port dir check flat_ps view_ps diff_ps]
foreach row [lrange [lsort -real -decreasing -index 6 $rows] 0 11] {
  puts [format "%-22s %-6s %-5s %10.1f %10.1f %+8.1f" {*}[lrange $row 0 5]]
}
puts ""

# Listed misses are printed and leave the verdict alone. A listed port that
# comes within the tolerance is reported too, so the list does not go stale.
set listed [expr {[info exists env(CHECK_LISTED_MISSES)] ? $env(CHECK_LISTED_MISSES) : {}}]
set open {}
set seen {}
foreach miss $misses {
  lassign $miss name text
  if {$name in $listed} {
    puts "MISS (listed) $name: $text"
    lappend seen $name
  } else {
    puts "MISS $name: $text"
    lappend open $miss
  }
}
foreach name $listed {
  if {$name ni $seen} {
    lappend open [list $name "listed as a miss but within tolerance"]
    puts "MISS $name: listed as a miss but within tolerance"
  }
}
set misses $open
set summary [format "%d port slacks compared (%d unconstrained in both), largest differences within tolerance\
 %+.1f ps setup at %s, %+.1f ps hold at %s" $compared $unconstrained {*}[dict get $worst setup] {*}[dict get $worst hold]]
if {[llength $misses] > 0 || $compared == 0} {
  puts "FAIL timing view: [llength $misses] ports beyond $tolerance ps or unmatched, $summary"
  exit 1
}
puts "PASS timing view: $summary"
