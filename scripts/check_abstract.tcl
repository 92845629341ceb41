# Abstract LEF of qpx_engine against the DEF it was written from

foreach lef $env(CHECK_LEFS) {
  read_lef $lef
}
read_def $env(CHECK_DEF)
read_lef $env(CHECK_ABSTRACT)

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
set design [$block getName]
set master [$db findMaster $design]
if {$master eq "NULL"} {
  error "no macro $design in $env(CHECK_ABSTRACT)"
}
set signal_top [[$tech findLayer $env(CHECK_SIGNAL_TOP)] getRoutingLevel]
set supply_layer $env(CHECK_SUPPLY_LAYER)

set failed 0
proc verdict {passed text} {
  global failed
  if {!$passed} {
    incr failed
  }
  puts "[expr {$passed ? "PASS" : "FAIL"}] $text"
}

proc listed {names} {
  if {[llength $names] == 0} {
    return ""
  }
  return " ([join [lrange $names 0 4] {, }][expr {[llength $names] > 5 ? ", ..." : ""}])"
}

proc microns {value} {
  global dbu
  return [format %g [expr {double($value) / $dbu}]]
}

# Outline
set die [$block getDieArea]
set origin_x [$die xMin]
set origin_y [$die yMin]
set width [$die dx]
set height [$die dy]
verdict [expr {[$master getWidth] == $width && [$master getHeight] == $height}] \
  "outline: LEF [microns [$master getWidth]] x [microns [$master getHeight]] um, DEF [microns $width] x [microns $height] um"

proc edge_of {xl yl xh yh} {
  global width height
  if {$xl == 0} {
    return west
  } elseif {$xh == $width} {
    return east
  } elseif {$yl == 0} {
    return south
  } elseif {$yh == $height} {
    return north
  }
  return inside
}

# Pins of the layout, shapes relative to the die origin
set layout_pins [dict create]
foreach bterm [$block getBTerms] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] - $origin_x}] \
        [expr {[$box yMin] - $origin_y}] [expr {[$box xMax] - $origin_x}] [expr {[$box yMax] - $origin_y}]]
    }
  }
  dict set layout_pins [$bterm getName] [list [$bterm getIoType] [$bterm getSigType] [lsort $shapes]]
}

# Pins of the abstract
set abstract_pins [dict create]
foreach mterm [$master getMTerms] {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  dict set abstract_pins [$mterm getName] [list [$mterm getIoType] [$mterm getSigType] [lsort $shapes]]
}

# Signal pins, one by one
set missing {}
set extra {}
set differing {}
set signal_count 0
set sides [dict create]
set layout_sides [dict create]
dict for {name pin} $layout_pins {
  lassign $pin direction type shapes
  if {$type in {POWER GROUND}} {
    continue
  }
  incr signal_count
  foreach shape $shapes {
    dict lappend layout_sides [list [edge_of {*}[lrange $shape 1 end]] [lindex $shape 0]] $name
  }
  if {![dict exists $abstract_pins $name]} {
    lappend missing $name
    continue
  }
  lassign [dict get $abstract_pins $name] abstract_direction abstract_type abstract_shapes
  if {$abstract_direction ne $direction || $abstract_shapes ne $shapes} {
    lappend differing $name
  }
  foreach shape $abstract_shapes {
    dict lappend sides [list [edge_of {*}[lrange $shape 1 end]] [lindex $shape 0]] $name
  }
}
dict for {name pin} $abstract_pins {
  if {![dict exists $layout_pins $name]} {
    lappend extra $name
  }
}
verdict [expr {[llength $missing] + [llength $extra] + [llength $differing] == 0}] \
  "signal pins: [expr {$signal_count - [llength $missing] - [llength $differing]}] of $signal_count with the DEF's\
 direction, layer and shape, [llength $missing] missing, [llength $extra] extra,\
 [llength $differing] differing[listed [concat $missing $extra $differing]]"

# Pin map by edge and layer
# Pitch is the closest spacing of neighbouring pins along the edge.
puts ""
puts [format "%-6s %-5s %5s %9s %9s %9s" edge layer pins pitch_um from_um to_um]
set side_summary {}
foreach key [lsort [dict keys $sides]] {
  lassign $key edge layer
  set positions {}
  foreach name [dict get $sides $key] {
    foreach shape [lindex [dict get $abstract_pins $name] 2] {
      lassign $shape shape_layer xl yl xh yh
      if {$shape_layer eq $layer && [edge_of $xl $yl $xh $yh] eq $edge} {
        lappend positions [expr {$edge in {west east} ? ($yl + $yh) / 2.0 : ($xl + $xh) / 2.0}]
      }
    }
  }
  set positions [lsort -real $positions]
  set pitch ""
  foreach first [lrange $positions 0 end-1] second [lrange $positions 1 end] {
    set step [expr {$second - $first}]
    if {$pitch eq "" || $step < $pitch} {
      set pitch $step
    }
  }
  puts [format "%-6s %-5s %5d %9s %9s %9s" $edge $layer [llength $positions] \
    [expr {$pitch eq "" ? "-" : [microns $pitch]}] [microns [lindex $positions 0]] [microns [lindex $positions end]]]
  lappend side_summary "$edge $layer [llength $positions]"
}

# The same by port group, a link of one slice or a port of the south edge
set groups [dict create]
foreach key [dict keys $sides] {
  lassign $key edge layer
  foreach name [dict get $sides $key] {
    set group [regsub {^(ib|eth)_(rx|tx)([01])_.*$} $name {\1_*\3}]
    set group [regsub {^(reg|scan)_.*$} $group {\1_*}]
    foreach shape [lindex [dict get $abstract_pins $name] 2] {
      lassign $shape shape_layer xl yl xh yh
      if {$shape_layer eq $layer && [edge_of $xl $yl $xh $yh] eq $edge} {
        dict lappend groups [list $edge $layer $group] [expr {$edge in {west east} ? ($yl + $yh) / 2.0 : ($xl + $xh) / 2.0}]
      }
    }
  }
}
puts [format "%-6s %-5s %-11s %5s %9s %9s %9s" edge layer group pins pitch_um from_um to_um]
foreach key [lsort [dict keys $groups]] {
  set positions [lsort -real [dict get $groups $key]]
  set steps [lmap first [lrange $positions 0 end-1] second [lrange $positions 1 end] {expr {$second - $first}}]
  set pitch [expr {[llength $steps] ? [microns [tcl::mathfunc::min {*}$steps]] : "-"}]
  puts [format "%-6s %-5s %-11s %5d %9s %9s %9s" {*}$key [llength $positions] $pitch [microns [lindex $positions 0]] \
    [microns [lindex $positions end]]]
}
set same_sides 1
foreach key [lsort -unique [concat [dict keys $sides] [dict keys $layout_sides]]] {
  set abstract_names [expr {[dict exists $sides $key] ? [lsort [dict get $sides $key]] : {}}]
  set layout_names [expr {[dict exists $layout_sides $key] ? [lsort [dict get $layout_sides $key]] : {}}]
  if {$abstract_names ne $layout_names} {
    set same_sides 0
  }
}
set inside [llength [lsearch -all -index 0 [dict keys $sides] inside]]
verdict [expr {$same_sides && $inside == 0}] "sides: [join $side_summary {, }], each pin on the DEF's edge and layer"
puts ""

# Supply pins
set supply_text {}
set supply_ok 1
set supply_count 0
dict for {name pin} $layout_pins {
  lassign $pin direction type shapes
  if {$type ni {POWER GROUND}} {
    continue
  }
  incr supply_count
  if {![dict exists $abstract_pins $name]} {
    set supply_ok 0
    lappend supply_text "$name missing"
    continue
  }
  lassign [dict get $abstract_pins $name] abstract_direction abstract_type abstract_shapes
  set layers [lsort -unique [lmap shape $abstract_shapes {lindex $shape 0}]]
  if {$abstract_type ne $type || $abstract_shapes ne $shapes || $layers ne [list $supply_layer]} {
    set supply_ok 0
  }
  lappend supply_text "$name $abstract_type [llength $abstract_shapes] shapes on [join $layers {, }]"
}
verdict [expr {$supply_ok && $supply_count >= 2}] \
  "supply pins on $supply_layer only, as in the DEF: [join $supply_text {; }]"

# Obstructions
set obstructions [dict create]
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set outline [list 0 0 $width $height]
set straps [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $signal_top} {
        dict lappend straps [[$box getTechLayer] getName] [list [expr {[$box xMin] - $origin_x}] \
          [expr {[$box yMin] - $origin_y}] [expr {[$box xMax] - $origin_x}] [expr {[$box yMax] - $origin_y}]]
      }
    }
  }
}

proc overlaps {first second} {
  lassign $first axl ayl axh ayh
  lassign $second bxl byl bxh byh
  return [expr {$axl < $bxh && $bxl < $axh && $ayl < $byh && $byl < $ayh}]
}

puts [format "%-6s %6s  %s" layer boxes note]
set obstruction_ok 1
set covered {}
set above {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set name [$layer getName]
  set boxes [expr {[dict exists $obstructions $name] ? [dict get $obstructions $name] : {}}]
  if {[$layer getRoutingLevel] <= $signal_top} {
    set full [expr {$outline in $boxes}]
    if {!$full} {
      set obstruction_ok 0
    } else {
      lappend covered $name
    }
    puts [format "%-6s %6d  %s" $name [llength $boxes] [expr {$full ? "whole block" : "does not cover the block"}]]
    continue
  }
  set pins_under 0
  set pin_shapes {}
  dict for {pin_name pin} $abstract_pins {
    foreach shape [lindex $pin 2] {
      if {[lindex $shape 0] eq $name} {
        lappend pin_shapes [lrange $shape 1 end]
      }
    }
  }
  foreach box $boxes {
    foreach shape $pin_shapes {
      if {[overlaps $box $shape]} {
        incr pins_under
      }
    }
  }
  set open_straps 0
  if {[dict exists $straps $name]} {
    foreach strap [dict get $straps $name] {
      if {$strap ni $boxes && $strap ni $pin_shapes} {
        incr open_straps
      }
    }
  }
  if {$pins_under > 0 || $open_straps > 0} {
    set obstruction_ok 0
  }
  puts [format "%-6s %6d  %d pin shapes under them, %d supply straps neither obstructed nor pins" $name \
    [llength $boxes] $pins_under $open_straps]
  lappend above "$name [llength $boxes]"
}
verdict $obstruction_ok "obstructions: [lindex $covered 0] to [lindex $covered end] over the whole block,\
 above them only the supply straps that are not pins ([join $above {, }])"

if {$failed > 0} {
  puts "FAIL abstract $env(CHECK_ABSTRACT): $failed checks failed"
  exit 1
}
puts "PASS abstract $env(CHECK_ABSTRACT) against $env(CHECK_DEF)"
