# Picture of the routed block for the README

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x256.lef
read_def $::env(PICTURE_DEF)

# Own drawing
# The picture is drawn from the database into an indexed PNG rather than
# saved from the viewer. At this scale every routed layer is noise, and the
# viewer's image of it ran to megabytes.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
# PICTURE_WINDOW, in um, draws part of the die at the same picture width
if {[info exists ::env(PICTURE_WINDOW)]} {
  set dbu [$block getDbUnitsPerMicron]
  set die [odb::new_Rect {*}[lmap value $::env(PICTURE_WINDOW) {expr {round($value * $dbu)}}]]
}
set width 720
set scale [expr {double($width) / [$die dx]}]
set height [expr {int(ceil([$die dy] * $scale))}]
set origin_x [$die xMin]
set origin_y [$die yMin]

# Palette: background, four shades of cell cover, macro, macro edge, trunk, die edge, spare,
# used spare, wire of a fix
set palette {
  255 255 255
  232 232 232  212 212 212  190 190 190  165 165 165
  120 160 205  40 80 140
  215 25 30
  60 60 60
  0 150 60
  255 140 0
  170 0 170
}
set cover_shades 4
set macro_color 5
set macro_edge 6
set trunk_color 7
set die_edge 8
set spare_color 9
set used_color 10
set fix_color 11

set pixels [lrepeat [expr {$width * $height}] 0]

# Pixel span of a box, rows counted from the top
proc span {box} {
  global scale origin_x origin_y width height
  lassign $box xl yl xh yh
  set left [expr {max(0, int(floor(($xl - $origin_x) * $scale)))}]
  set right [expr {min($width - 1, int(ceil(($xh - $origin_x) * $scale)) - 1)}]
  set top [expr {max(0, $height - int(ceil(($yh - $origin_y) * $scale)))}]
  set bottom [expr {min($height - 1, $height - 1 - int(floor(($yl - $origin_y) * $scale)))}]
  return [list $left [expr {max($left, $right)}] $top [expr {max($top, $bottom)}]]
}

proc fill {box color} {
  global pixels width die
  lassign $box xl yl xh yh
  if {$xh < [$die xMin] || $xl > [$die xMax] || $yh < [$die yMin] || $yl > [$die yMax]} {
    return
  }
  lassign [span $box] left right top bottom
  for {set row $top} {$row <= $bottom} {incr row} {
    for {set column $left} {$column <= $right} {incr column} {
      lset pixels [expr {$row * $width + $column}] $color
    }
  }
}

# Wires of a net between two routing levels, each at least 2 * half wide so
# that it stays visible at this scale
source [file join [file dirname [info script]] wire_segments.tcl]

proc draw_wire {net color half bottom top} {
  foreach segment [wire_segments $net] {
    lassign $segment layer xl yl xh yh
    set level [$layer getRoutingLevel]
    if {$level < $bottom || $level > $top} {
      continue
    }
    set x [expr {($xl + $xh) / 2.0}]
    set y [expr {($yl + $yh) / 2.0}]
    fill [list [expr {min($xl, $x - $half)}] [expr {min($yl, $y - $half)}] \
      [expr {max($xh, $x + $half)}] [expr {max($yh, $y + $half)}]] $color
  }
}

proc outline {box color} {
  global pixels width die
  lassign $box xl yl xh yh
  if {$xh < [$die xMin] || $xl > [$die xMax] || $yh < [$die yMin] || $yl > [$die yMax]} {
    return
  }
  lassign [span $box] left right top bottom
  for {set column $left} {$column <= $right} {incr column} {
    lset pixels [expr {$top * $width + $column}] $color
    lset pixels [expr {$bottom * $width + $column}] $color
  }
  for {set row $top} {$row <= $bottom} {incr row} {
    lset pixels [expr {$row * $width + $left}] $color
    lset pixels [expr {$row * $width + $right}] $color
  }
}

# Standard-cell cover
# Each cell adds the share of every tile of three by three pixels that it
# overlaps, which evens out the rows. Fill, decap and tap cells, which have no
# signal pin, are left out.
set tile 3
set columns [expr {($width + $tile - 1) / $tile}]
set rows [expr {($height + $tile - 1) / $tile}]
set cover [lrepeat [expr {$columns * $rows}] 0.0]
set tile_scale [expr {$scale / $tile}]
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    continue
  }
  set logic 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set logic 1
      break
    }
  }
  if {!$logic} {
    continue
  }
  set xl [expr {([$box xMin] - $origin_x) * $tile_scale}]
  set xh [expr {([$box xMax] - $origin_x) * $tile_scale}]
  set yl [expr {$rows - ([$box yMax] - $origin_y) * $tile_scale}]
  set yh [expr {$rows - ([$box yMin] - $origin_y) * $tile_scale}]
  for {set row [expr {max(0, int($yl))}]} {$row < $yh && $row < $rows} {incr row} {
    set height_share [expr {min($yh, $row + 1) - max($yl, $row)}]
    for {set column [expr {max(0, int($xl))}]} {$column < $xh && $column < $columns} {incr column} {
      set share [expr {$height_share * (min($xh, $column + 1) - max($xl, $column))}]
      set index [expr {$row * $columns + $column}]
      lset cover $index [expr {[lindex $cover $index] + $share}]
    }
  }
}
for {set row 0} {$row < $height} {incr row} {
  for {set column 0} {$column < $width} {incr column} {
    set share [lindex $cover [expr {($row / $tile) * $columns + $column / $tile}]]
    if {$share > 0.05} {
      lset pixels [expr {$row * $width + $column}] [expr {1 + min($cover_shades - 1, int($share * $cover_shades))}]
    }
  }
}

foreach box $macros {
  fill $box $macro_color
  outline $box $macro_edge
}

# Clock trunk
# Nets from the clock ports through buffers, inverters and clock gates, as the
# clock-layer report finds them, drawn where they run on M5 to M7.
proc passes_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[string match ICG* [$master getName]]} {
    return [expr {[[$iterm getMTerm] getName] eq "CLK"}]
  }
  return [regexp {^(BUF|INV|CKINV|HB)} [$master getName]]
}

set pending {}
foreach port {clk_core clk_reg} {
  lappend pending [[$block findBTerm $port] getNet]
}
set trunks {}
set seen [dict create]
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set stages 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [passes_clock $iterm]} {
      incr stages
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  if {$stages > 0} {
    lappend trunks $net
  }
}

set bottom [[$tech findLayer M5] getRoutingLevel]
set top [[$tech findLayer M7] getRoutingLevel]
set half [expr {0.5 / $scale}]
foreach net $trunks {
  draw_wire $net $trunk_color $half $bottom $top
}

# Wires of a fix
# The new metal listed in PICTURE_FIX_SHAPES, one "layer xMin yMin xMax yMax"
# a line, each shape at least two pixels wide
set fix_shapes 0
if {[info exists ::env(PICTURE_FIX_SHAPES)]} {
  set handle [open $::env(PICTURE_FIX_SHAPES)]
  set half [expr {1.0 / $scale}]
  foreach line [split [string trim [read $handle]] "\n"] {
    if {[llength $line] != 5} {
      error "not a layer and a box: $line"
    }
    lassign $line layer xl yl xh yh
    set x [expr {($xl + $xh) / 2.0}]
    set y [expr {($yl + $yh) / 2.0}]
    fill [list [expr {min($xl, $x - $half)}] [expr {min($yl, $y - $half)}] \
      [expr {max($xh, $x + $half)}] [expr {max($yh, $y + $half)}]] $fix_color
    incr fix_shapes
  }
  close $handle
  if {$fix_shapes == 0} {
    error "$::env(PICTURE_FIX_SHAPES) lists no shape"
  }
}

# Spares
# Marked where PICTURE_SPARES matches instance names, each cell as a dot of
# three pixels so that a group shows at this scale. A spare other than a
# tie cell whose output drives a net is a used one.
set spares 0
set used 0
if {[info exists ::env(PICTURE_SPARES)]} {
  set dot [expr {1.5 / $scale}]
  foreach inst [$block getInsts] {
    if {[string match $::env(PICTURE_SPARES) [$inst getName]]} {
      set color $spare_color
      if {![string match TIE* [[$inst getMaster] getName]]} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set color $used_color
            incr used
          }
        }
      }
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      fill [list [expr {$x - $dot}] [expr {$y - $dot}] [expr {$x + $dot}] [expr {$y + $dot}]] $color
      incr spares
    }
  }
  if {$spares == 0} {
    error "no instance matches $::env(PICTURE_SPARES)"
  }
}

outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] $die_edge

# Indexed PNG
proc chunk {kind data} {
  set body [binary format a4 $kind]$data
  return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}

set raw ""
for {set row 0} {$row < $height} {incr row} {
  append raw [binary format cc* 0 [lrange $pixels [expr {$row * $width}] [expr {($row + 1) * $width - 1}]]]
}
set png [binary format H* 89504e470d0a1a0a]
append png [chunk IHDR [binary format IIccccc $width $height 8 3 0 0 0]]
append png [chunk PLTE [binary format c* $palette]]
append png [chunk IDAT [zlib compress $raw 9]]
append png [chunk IEND ""]
set handle [open $::env(PICTURE_PNG) wb]
puts -nonewline $handle $png
close $handle
puts "picture $::env(PICTURE_PNG): $width x $height pixels, [llength $macros] macros, [llength $trunks] trunk nets, $spares spares marked, $used of them used, $fix_shapes new shapes of a fix"
exit
