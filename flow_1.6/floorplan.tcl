# Floorplan of release 1.6: release 1.5's outline and pins, one 256x256
# memory per context bank

read_db $::env(RESULTS_DIR)/1_synth.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Outline
set qpx_die {0 0 185.652 217.08}
set qpx_core {1.08 1.08 184.572 216.0}
initialize_floorplan -die_area $qpx_die -core_area $qpx_core -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# Pins
# The chip takes this block in release 1.5's site, so every signal pin is
# copied from release 1.5's layout: its layer, shape and place. Release
# 1.0's pin script would place the south pins against the new memories.
set pin_def [open $::env(QPX_PIN_DEF)]
set text [read $pin_def]
close $pin_def
if {![regexp {\nUNITS DISTANCE MICRONS (\d+) ;} $text -> def_dbu] ||
    ![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} {
  error "floorplan: no units or pins in $::env(QPX_PIN_DEF)"
}
set copied 0
set expected [dict create]
foreach entry [split $section ";"] {
  if {![regexp {^\s*-\s+(\S+)\s} $entry -> name]} {
    continue
  }
  if {[regexp {\+ USE (POWER|GROUND)} $entry]} {
    continue
  }
  if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer lx ly ux uy] ||
      ![regexp {\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N\s*$} $entry -> x y]} {
    error "floorplan: cannot read pin $name"
  }
  if {[$block findBTerm $name] eq "NULL"} {
    error "floorplan: release 1.5's pin $name is no port of this netlist"
  }
  set center [list [expr {($x + ($lx + $ux) / 2.0) / $def_dbu}] [expr {($y + ($ly + $uy) / 2.0) / $def_dbu}]]
  set size [list [expr {double($ux - $lx) / $def_dbu}] [expr {double($uy - $ly) / $def_dbu}]]
  place_pin -pin_name $name -layer $layer -location $center -pin_size $size -force_to_die_boundary
  dict set expected $name [list $layer {*}[lmap value [list [expr {$x + $lx}] [expr {$y + $ly}] [expr {$x + $ux}] \
    [expr {$y + $uy}]] {expr {round($value * $dbu / double($def_dbu))}}]]
  incr copied
}

# Each pin must stand exactly where release 1.5 has it
foreach {name shape} $expected {
  set pins [[$block findBTerm $name] getBPins]
  set boxes [[lindex $pins 0] getBoxes]
  if {[llength $pins] != 1 || [llength $boxes] != 1} {
    error "floorplan: pin $name has [llength $pins] pins and [llength $boxes] shapes"
  }
  set box [lindex $boxes 0]
  set placed [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$placed ne $shape} {
    error "floorplan: pin $name placed at $placed, release 1.5 has $shape"
  }
}
set signals 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signals
  }
}
if {$copied != $signals} {
  error "floorplan: $copied pins copied for $signals signal ports"
}
puts "floorplan: $copied pins copied from release 1.5"

# Memories
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 4} {
  error "expected 4 context memories, found [llength $macros]"
}
set first [[lindex $macros 0] getMaster]
set macro_width [expr {double([$first getWidth]) / $dbu}]
set macro_height [expr {double([$first getHeight]) / $dbu}]

set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]
set center_x [expr {$core_lx + round(($core_ux - $core_lx) / 2 / $site_width) * $site_width}]

# Both plans keep release 1.5's memory rows, against the north and south core
# edges, and its span across the middle. The pins lie on the west edge in R0,
# with the read data at the south end. Slice 1 is mirrored about x, so that
# the read data of both slices face the central band.
#
# facing: the two banks of a slice face one 30 um channel, as wide as release
#   1.5's two 15 um channels together, for 1,046 pins.
# outward: the banks stand back to back on the centre line, and each faces a
#   15 um channel of its own towards the link region, 523 pins each.
set channel [expr {round(15.0 / $site_width) * $site_width}]
switch $::env(QPX_MEMORY_PLAN) {
  facing {
    set column_x [dict create \
      0 [expr {$center_x - $channel - $macro_width}] \
      1 [expr {$center_x + $channel}]]
    set pins_east {0}
  }
  outward {
    set column_x [dict create \
      0 [expr {$center_x - $macro_width}] \
      1 $center_x]
    set pins_east {1}
  }
  default {
    error "floorplan: unknown memory plan $::env(QPX_MEMORY_PLAN)"
  }
}
set row_y [dict create 0 [expr {$core_uy - $macro_height}] 1 $core_ly]

set placed {}
foreach inst $macros {
  set name [$inst getName]
  if {![regexp {u_slice(\d)} $name -> slice] || ![regexp {bank\\?\[(\d)} $name -> bank]} {
    error "cannot tell slice and bank of macro $name"
  }
  if {[dict exists $placed $slice,$bank]} {
    error "two macros for slice $slice bank $bank"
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

# Channel mouths
# Every net of a pin channel leaves through its mouth towards the central
# band, and global placement puts no cells in the last 4 um there.
set mouth 4.0
foreach slice {0 1} {
  set west [[dict get $placed $slice,0] getBBox]
  set east [[dict get $placed $slice,1] getBBox]
  if {$::env(QPX_MEMORY_PLAN) eq "facing"} {
    set spans [list [list [expr {double([$west xMax]) / $dbu + $halo}] [expr {double([$east xMin]) / $dbu - $halo}]]]
  } else {
    set spans [list \
      [list [expr {double([$west xMin]) / $dbu - $channel}] [expr {double([$west xMin]) / $dbu - $halo}]] \
      [list [expr {double([$east xMax]) / $dbu + $halo}] [expr {double([$east xMax]) / $dbu + $channel}]]]
  }
  foreach span $spans {
    lassign $span lx ux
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
