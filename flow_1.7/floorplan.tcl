# Floorplan of release 1.7: release 1.6's netlist in a landscape site

read_db $::env(RESULTS_DIR)/1_synth.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Outline
# 640 rows of 0.27 um make the die 172.8 um tall, under the chip's 173 um.
# The width keeps release 1.6's core area, so the starting utilization stays
# near 53% (specification, Release 1.7, outline).
set die_width 233.28
set die_height 172.8
set margin 1.08
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]
set center_x [expr {$core_lx + round(($core_ux - $core_lx) / 2 / $site_width) * $site_width}]

# Memories
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 4} {
  error "floorplan: expected 4 context memories, found [llength $macros]"
}
set first [[lindex $macros 0] getMaster]
set macro_width [expr {double([$first getWidth]) / $dbu}]
set macro_height [expr {double([$first getHeight]) / $dbu}]

# Slice 0 fills the north half and slice 1 the south half, as their links
# do on both edges, and each memory is as tall as its half. The plans differ
# in where the two columns stand and which way their pins face.
#
# split: each bank stands 27 um in from its link edge with its pins towards
#   the middle, where the slice's pipeline lies between both banks.
# facing: the banks of a slice face one 30 um channel on the centre line.
# outward: the banks stand back to back on the centre line, their pins
#   towards the link regions.
set snap [list apply {{value site} {expr {round($value / $site) * $site}}}]
switch $::env(QPX_MEMORY_PLAN) {
  split {
    set outer [{*}$snap 27.0 $site_width]
    set column_x [dict create 0 [expr {$core_lx + $outer}] 1 [expr {$core_ux - $outer - $macro_width}]]
    set pins_east {0}
  }
  facing {
    set channel [{*}$snap 15.0 $site_width]
    set column_x [dict create 0 [expr {$center_x - $channel - $macro_width}] 1 [expr {$center_x + $channel}]]
    set pins_east {0}
  }
  outward {
    set column_x [dict create 0 [expr {$center_x - $macro_width}] 1 $center_x]
    set pins_east {1}
  }
  default {
    error "floorplan: unknown memory plan $::env(QPX_MEMORY_PLAN)"
  }
}
set row_y [dict create 0 [expr {$core_uy - $macro_height}] 1 $core_ly]

# Read data sit at the south end of the pin edge in R0, and slice 1 is
# mirrored about x, so the read data of both slices face the middle row.
set placed {}
foreach inst $macros {
  set name [$inst getName]
  if {![regexp {u_slice(\d)} $name -> slice] || ![regexp {bank\\?\[(\d)} $name -> bank]} {
    error "floorplan: cannot tell slice and bank of macro $name"
  }
  if {[dict exists $placed $slice,$bank]} {
    error "floorplan: two macros for slice $slice bank $bank"
  }
  dict set placed $slice,$bank $inst
  set east [expr {$bank in $pins_east}]
  set orientation [lindex {R0 MY MX R180} [expr {2 * $slice + $east}]]
  place_macro -macro_name $name -location [list [dict get $column_x $bank] [dict get $row_y $slice]] \
    -orientation $orientation
  puts [format "floorplan: %s %s at %.3f %.3f" $name $orientation [dict get $column_x $bank] [dict get $row_y $slice]]
}

# Keep-outs
# One micron around every macro leaves room for pin access on M3 to M5 and
# for the grid's via stacks next to the macro rails.
set halo 1.0
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst $macros {
  odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# Pins
# The chip's link channels keep release 1.6's bit order, so every signal
# pin stays on its edge and in its place along it. The west and east pins
# keep their layers and are spread by the ratio of the die heights about
# the middle row, each on a track of its layer. The south pins are placed
# afresh around the south memories.
set pin_def [open $::env(QPX_PIN_DEF)]
set text [read $pin_def]
close $pin_def
if {![regexp {\nUNITS DISTANCE MICRONS (\d+) ;} $text -> def_dbu] ||
    ![regexp {\nDIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $text -> old_lx old_ly old_ux old_uy] ||
    ![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} {
  error "floorplan: no units, die or pins in $::env(QPX_PIN_DEF)"
}
set old_pins [dict create west {} east {} south {} north {}]
foreach entry [split $section ";"] {
  if {![regexp {^\s*-\s+(\S+)\s} $entry -> name] || [regexp {\+ USE (POWER|GROUND)} $entry]} {
    continue
  }
  if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer lx ly ux uy] ||
      ![regexp {\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N\s*$} $entry -> x y]} {
    error "floorplan: cannot read pin $name"
  }
  if {[$block findBTerm $name] eq "NULL"} {
    error "floorplan: release 1.6's pin $name is no port of this netlist"
  }
  set center_x_old [expr {$x + ($lx + $ux) / 2.0}]
  set center_y_old [expr {$y + ($ly + $uy) / 2.0}]
  if {$center_x_old < $old_lx + $def_dbu} {
    set edge west
    set along $center_y_old
  } elseif {$center_x_old > $old_ux - $def_dbu} {
    set edge east
    set along $center_y_old
  } elseif {$center_y_old < $old_ly + $def_dbu} {
    set edge south
    set along $center_x_old
  } else {
    error "floorplan: release 1.6's pin $name is on the north edge"
  }
  dict lappend old_pins $edge [list $name $layer [expr {double($along) / $def_dbu}] \
    [expr {double($ux - $lx) / $def_dbu}] [expr {double($uy - $ly) / $def_dbu}]]
}

proc layer_tracks {layer vertical} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[$block getTech] findLayer $layer]]
  set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
  return [list [lindex $tracks 0] [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
}

# Each pin goes to the track of its layer nearest its wanted place, and
# further along where that would not keep it after the pin before it.
proc place_in_order {pins edge positions} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set previous -1
  set last [dict create]
  foreach pin $pins wanted $positions {
    lassign $pin name layer along width depth
    lassign [layer_tracks $layer [expr {$edge eq "south"}]] origin step
    set track [expr {$origin + round(($wanted * $dbu - $origin) / double($step)) * $step}]
    while {$track <= $previous || ([dict exists $last $layer] && $track - [dict get $last $layer] < 4 * $step)} {
      incr track $step
    }
    set position [expr {double($track) / $dbu}]
    switch $edge {
      west { set location [list [expr {double([$die xMin]) / $dbu + $width / 2}] $position] }
      east { set location [list [expr {double([$die xMax]) / $dbu - $width / 2}] $position] }
      south { set location [list $position [expr {double([$die yMin]) / $dbu + $depth / 2}]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size [list $width $depth] \
      -force_to_die_boundary
    set previous $track
    dict set last $layer $track
  }
}

set old_middle [expr {($old_ly + $old_uy) / 2.0 / $def_dbu}]
set ratio [expr {$die_height / (double($old_uy - $old_ly) / $def_dbu)}]
foreach edge {west east} {
  set pins [lsort -real -index 2 [dict get $old_pins $edge]]
  set positions [lmap pin $pins {expr {$die_height / 2 + ([lindex $pin 2] - $old_middle) * $ratio}}]
  place_in_order $pins $edge $positions
}

# South edge
# Release 1.6 has the register port, then clk_core, then scan and the core
# reset, from west to east. The register port and scan take the free spans
# beside the south memories, and clk_core the middle of the span nearest the
# centre, where the tree's trunk starts.
set south [lsort -real -index 2 [dict get $old_pins south]]
set names [lmap pin $south {lindex $pin 0}]
set clock_index [lsearch -exact $names clk_core]
if {$clock_index < 0} {
  error "floorplan: no clk_core on release 1.6's south edge"
}
set spans {}
set left [expr {$core_lx + 4.0}]
foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
  [list [dict get $placed 1,0] [dict get $placed 1,1]]] {
  set box [$inst getBBox]
  set right [expr {double([$box xMin]) / $dbu - $halo - 2.0}]
  if {$right > $left} {
    lappend spans [list $left $right]
  }
  set left [expr {double([$box xMax]) / $dbu + $halo + 2.0}]
}
lappend spans [list $left [expr {$core_ux - 4.0}]]
set middle_span [lindex [lsort -real -index 0 [lmap span $spans {
  list [expr {abs(([lindex $span 0] + [lindex $span 1]) / 2 - $center_x)}] {*}$span}]] 0]
set clock_x [expr {([lindex $middle_span 1] + [lindex $middle_span 2]) / 2}]
switch $::env(QPX_MEMORY_PLAN) {
  split {
    set register_span [list [expr {[lindex $middle_span 1]}] [expr {$clock_x - 3.0}]]
    set test_span [list [expr {$clock_x + 3.0}] [lindex $middle_span 2]]
  }
  default {
    set register_span [lindex $spans 0]
    set test_span [lindex $spans end]
  }
}
proc spread {count span} {
  lassign $span from to
  set pitch [expr {($to - $from) / double($count)}]
  set result {}
  for {set index 0} {$index < $count} {incr index} {
    lappend result [expr {$from + ($index + 0.5) * $pitch}]
  }
  return $result
}
set positions [concat [spread $clock_index $register_span] [list $clock_x] \
  [spread [expr {[llength $south] - $clock_index - 1}] $test_span]]
place_in_order $south south $positions

# Every edge keeps release 1.6's order
foreach edge {west east south} {
  set vertical [expr {$edge ne "south"}]
  set order {}
  foreach pin [dict get $old_pins $edge] {
    set box [lindex [[lindex [[$block findBTerm [lindex $pin 0]] getBPins] 0] getBoxes] 0]
    set along [expr {$vertical ? ([$box yMin] + [$box yMax]) / 2.0 : ([$box xMin] + [$box xMax]) / 2.0}]
    lappend order [list [lindex $pin 0] $along]
  }
  set new_names [lmap pin [lsort -real -index 1 $order] {lindex $pin 0}]
  set old_names [lmap pin [lsort -real -index 2 [dict get $old_pins $edge]] {lindex $pin 0}]
  if {$new_names ne $old_names} {
    error "floorplan: the $edge pins are not in release 1.6's order"
  }
  puts "floorplan: [llength $new_names] $edge pins in release 1.6's order"
}
set signals 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signals
    if {[llength [$bterm getBPins]] != 1} {
      error "floorplan: pin [$bterm getName] is not placed once"
    }
  }
}
set copied [expr {[llength [dict get $old_pins west]] + [llength [dict get $old_pins east]] + [llength $south]}]
if {$copied != $signals} {
  error "floorplan: $copied pins placed for $signals signal ports"
}

# Channel mouths
# The facing plan's channels open towards the middle row, and global
# placement puts no cells in their last 4 um there.
if {$::env(QPX_MEMORY_PLAN) eq "facing"} {
  set mouth 4.0
  foreach slice {0 1} {
    set west [[dict get $placed $slice,0] getBBox]
    set east [[dict get $placed $slice,1] getBBox]
    set lx [expr {double([$west xMax]) / $dbu + $halo}]
    set ux [expr {double([$east xMin]) / $dbu - $halo}]
    if {$slice == 0} {
      set ly [expr {double([$west yMin]) / $dbu}]
      set uy [expr {$ly + $mouth}]
    } else {
      set uy [expr {double([$west yMax]) / $dbu}]
      set ly [expr {$uy - $mouth}]
    }
    create_blockage -region [list $lx $ly $ux $uy] -soft
  }
}

write_def $::env(FLOORPLAN_DEF)
