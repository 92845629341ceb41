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
  # A net that keeps its wiring carries it as special wiring and has a pin
  # on it to which its new pins are routed.
  set landing [llength [lmap bterm [$net getBTerms] {
    expr {[string match branch_* [$bterm getName]] ? 1 : [continue]}}]]
  if {$landing && [$net isSpecial]} {
    $net clearSpecial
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
if {[[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel] > 4} {
  set_global_routing_layer_adjustment M5-$::env(MAX_ROUTING_LAYER) 0.10
  set_global_routing_layer_adjustment M6 0.0
}

# Routing
set start [clock milliseconds]
global_route -verbose
detailed_route -output_drc $reports/held_route_drc.rpt -verbose 1
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
puts [format "held_route: routing took %.1f s" $seconds]

# Violations
# One that touches no new shape lies between held objects: kept wiring
# next to pins that left its net in this session, or held wiring that the
# session reads as pieces. The final layout goes through the design-rule
# check.
set new_shapes {}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net $changed {
  if {[$net getWire] eq "NULL"} {
    continue
  }
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
          lappend new_shapes [list [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      } else {
        lappend new_shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
}
set dbu [$block getDbUnitsPerMicron]
set drc_count 0
set held_only 0
if {[file exists $reports/held_route_drc.rpt]} {
  set handle [open $reports/held_route_drc.rpt]
  set text [read $handle]
  close $handle
  foreach {match left bottom right top layer} [regexp -all -inline \
      {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
    lassign [lmap value [list $left $bottom $right $top] {expr {round($value * $dbu)}}] left bottom right top
    set touched 0
    foreach box $new_shapes {
      lassign $box box_layer box_left box_bottom box_right box_top
      if {$box_layer eq $layer && $left <= $box_right && $box_left <= $right && $bottom <= $box_top
          && $box_bottom <= $top} {
        set touched 1
        break
      }
    }
    incr [expr {$touched ? "drc_count" : "held_only"}]
  }
  if {$drc_count + $held_only != [regexp -all -line {^violation type} $text]} {
    error "held_route: $reports/held_route_drc.rpt has violations without a box"
  }
}
puts "held_route: $drc_count routing violations on new shapes, $held_only between held objects alone"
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
