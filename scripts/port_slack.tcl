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
  set name [get_full_name [get_property $pin instance]]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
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

source [file join [file dirname [file normalize [info script]]] port_flops.tcl]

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

# Distance of every link's port flops from its edge
# Each flop that an input port reaches, or that drives an output port, is
# measured. With PORT_EDGE_MAX_UM set, one beyond that distance fails.
foreach {link pattern edge} {ib ib_* west eth eth_* east} {
  set flops [port_flops $pattern]
  set worst 0.0
  set worst_flop "-"
  foreach flop $flops {
    set distance [edge_distance [lindex [get_pins -of_objects [get_cells $flop]] 0] $edge]
    if {$distance eq "-"} {
      puts "FAIL port_slack: port flop $flop not found in the layout"
      incr failed
    } elseif {$distance > $worst} {
      set worst $distance
      set worst_flop $flop
    }
  }
  puts [format "%-8s %d port flops, farthest %.1f um from the edge: %s" $link [llength $flops] \
    $worst $worst_flop]
  if {[info exists env(PORT_EDGE_MAX_UM)] && $worst > $env(PORT_EDGE_MAX_UM)} {
    puts "FAIL port_slack: $link port flop $worst_flop $worst um from the edge, limit $env(PORT_EDGE_MAX_UM) um"
    incr failed
  }
}

if {$failed} {
  puts "FAIL port_slack: $failed checks failed"
  exit 1
}
puts "PASS port_slack"
