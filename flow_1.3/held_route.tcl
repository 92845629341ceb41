# Routing of a metal-only change, with every other net held as a special net

foreach lef $::env(REHEARSAL_LEFS) {
  read_lef $lef
}
read_def $::env(REHEARSAL_HELD_DEF)
set block [ord::get_db_block]
set reports $::env(REHEARSAL_REPORTS)

# Held and changed nets
# The router moves the wires of regular nets beside the ones it routes, the
# clock trunks included, whatever their wire type or dont_touch says, and it
# leaves special nets alone.
set handle [open $::env(REHEARSAL_CHANGED_NETS)]
set names [split [string trim [read $handle]] "\n"]
close $handle
set changed {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "held_route: no net $name"
  }
  if {[$net isSpecial] || [$net getWire] ne "NULL"} {
    error "held_route: changed net $name is special or has wires"
  }
  lappend changed $net
}

proc held_shapes {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    foreach swire [$net getSWires] {
      incr count [llength [$swire getWires]]
    }
  }
  return $count
}

set held 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    incr held
  } elseif {$net ni $changed} {
    error "held_route: net [$net getName] is neither held nor changed"
  }
}
set start_shapes [held_shapes]
puts "held_route: $held special nets with $start_shapes shapes, [llength $changed] nets to route"

# Layers and capacity as in the flow's routing
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-M4 0.20
set_global_routing_layer_adjustment M5-$::env(MAX_ROUTING_LAYER) 0.10
set_global_routing_layer_adjustment M6 0.0

# Routing
set start [clock milliseconds]
global_route -verbose
detailed_route -output_drc $reports/held_route_drc.rpt -verbose 1
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
puts [format "held_route: routing took %.1f s" $seconds]

set drc_count 0
if {[file exists $reports/held_route_drc.rpt]} {
  set handle [open $reports/held_route_drc.rpt]
  set drc_count [regexp -all -line {^violation type} [read $handle]]
  close $handle
}
puts "held_route: $drc_count routing violations"
if {$drc_count > 0} {
  error "held_route: the router left $drc_count violations"
}

# Checks of the result
set end_shapes [held_shapes]
if {$end_shapes != $start_shapes} {
  error "held_route: the held nets had $start_shapes shapes and have $end_shapes"
}
set bottom [[[ord::get_db_tech] findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set top [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net $changed {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "held_route: [$net getName] is not routed"
  }
  set layers {}
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        set level [[$shape getTechLayer] getRoutingLevel]
        if {$level < $bottom || $level > $top} {
          error "held_route: [$net getName] has a wire on [[$shape getTechLayer] getName]"
        }
        lappend layers [[$shape getTechLayer] getName]
      }
    }
  }
  puts "held_route: [$net getName]: [llength [$net getITerms]] pins, wires on [lsort -unique $layers]"
}

write_def $::env(REHEARSAL_ROUTED_DEF)
