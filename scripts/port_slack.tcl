# Worst setup slack of each link's port paths in a placed qpx_engine, with where the flop sits

foreach library $env(TIMING_LIBS) {
  read_liberty $library
}
read_db $env(TIMING_DB)
read_sdc $env(TIMING_SDC)
source $env(TIMING_RC)
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_ux [expr {double([$die xMax]) / $dbu}]
set die_uy [expr {double([$die yMax]) / $dbu}]

# Distance of a pin's cell from the die edge that its link faces
proc edge_distance {pin edge} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [$block findInst [get_full_name [get_property $pin instance]]]
  if {$inst eq "NULL"} {
    return "-"
  }
  lassign [$inst getLocation] x y
  set x [expr {double($x) / $dbu}]
  set y [expr {double($y) / $dbu}]
  switch $edge {
    west { return [format %.1f $x] }
    east { return [format %.1f [expr {$::die_ux - $x}]] }
    south { return [format %.1f $y] }
  }
}

puts "Port paths at one corner, placement parasitics"
puts [format "%-8s %-4s %9s %9s  %s" link dir "slack ps" "edge um" "register pin"]
set failed 0
foreach {link pattern edge} {ib ib_* west eth eth_* east reg reg_* south} {
  foreach direction {input output} {
    set ports [get_ports $pattern -filter "direction == $direction"]
    if {[llength $ports] == 0} {
      puts "FAIL port_slack: no $direction ports $pattern"
      incr failed
      continue
    }
    if {$direction eq "input"} {
      set path [lindex [find_timing_paths -from $ports -path_delay max] 0]
    } else {
      set path [lindex [find_timing_paths -to $ports -path_delay max] 0]
    }
    if {$path eq ""} {
      puts "FAIL port_slack: no timed path for $direction ports $pattern"
      incr failed
      continue
    }
    if {$direction eq "input"} {
      set register [get_property $path endpoint]
    } else {
      set register [get_property $path startpoint]
    }
    puts [format "%-8s %-4s %9.1f %9s  %s" $link [string range $direction 0 2] [get_property $path slack] \
      [edge_distance $register $edge] [get_full_name $register]]
  }
}
if {$failed} {
  puts "FAIL port_slack: $failed groups without a timed path"
  exit 1
}
puts "PASS port_slack"
