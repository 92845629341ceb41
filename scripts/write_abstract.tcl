# Abstract LEF of the routed qpx_engine

foreach lef $env(VIEW_LEFS) {
  read_lef $lef
}
read_def $env(VIEW_DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set signal_top [[$tech findLayer $env(VIEW_SIGNAL_TOP)] getRoutingLevel]
set origin_x [[$block getDieArea] xMin]
set origin_y [[$block getDieArea] yMin]

set written $env(VIEW_LEF).bloated
write_abstract_lef -bloat_occupied_layers $written

# Supply layers
# The writer obstructs every occupied layer over the whole block, M9 too,
# which would bury the supply pins there. Above the signal layers we keep
# only the straps that are not pins, so the chip's grid can land on the pins.
set pin_boxes {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend pin_boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set straps [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] <= $signal_top} {
        continue
      }
      set shape [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {$shape in $pin_boxes} {
        continue
      }
      dict lappend straps [$layer getName] [lrange $shape 1 end]
    }
  }
}
set supply_pins 0
foreach shape $pin_boxes {
  if {[[$tech findLayer [lindex $shape 0]] getRoutingLevel] > $signal_top} {
    incr supply_pins
  }
}

# Obstructions rewritten
set handle [open $written]
set lines [split [read $handle] "\n"]
close $handle
set out [open $env(VIEW_LEF) w]
set in_obstruction 0
set keep 1
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
    puts $out $line
    continue
  }
  if {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    dict for {name boxes} $straps {
      puts $out "    LAYER $name ;"
      foreach box $boxes {
        lassign $box xl yl xh yh
        puts $out [format "     RECT  %g %g %g %g ;" [expr {double($xl - $origin_x) / $dbu}] \
          [expr {double($yl - $origin_y) / $dbu}] [expr {double($xh - $origin_x) / $dbu}] \
          [expr {double($yh - $origin_y) / $dbu}]]
      }
    }
    set in_obstruction 0
    set keep 1
    puts $out $line
    continue
  }
  if {$in_obstruction && [regexp {^\s*LAYER (\S+) ;} $line -> name]} {
    set layer [$tech findLayer $name]
    set keep [expr {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] <= $signal_top}]
  }
  if {!$in_obstruction || $keep} {
    puts $out $line
  }
}
close $out
file delete $written

set strap_count 0
dict for {name boxes} $straps {
  incr strap_count [llength $boxes]
}
puts "abstract $env(VIEW_LEF) written: $strap_count supply straps obstructed above $env(VIEW_SIGNAL_TOP),\
 $supply_pins supply pin shapes left open"
