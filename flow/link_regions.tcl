# Link regions of the slices, ahead of global placement

# Each slice's input buffers and output queues belong beside their pins: the
# IB pair in the west link region of the slice's half, the Ethernet pair in
# the east one. Left free, the placer pulled whole units across the die
# towards the slice pipeline, and their port paths then crossed it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set core [$block getCoreArea]
set core_lx [$core xMin]
set core_ly [$core yMin]
set core_ux [$core xMax]
set core_uy [$core yMax]
set middle_y [expr {($core_ly + $core_uy) / 2}]

# Macro columns
set macro_lx $core_ux
set macro_ux $core_lx
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set macro_lx [expr {min($macro_lx, [$box xMin])}]
    set macro_ux [expr {max($macro_ux, [$box xMax])}]
  }
}
if {$macro_lx >= $macro_ux} {
  error "link regions: no macros placed"
}

# The halo stays free for the pin access of the macros.
set halo [expr {round(1.0 * $dbu)}]
set west_ux [expr {$macro_lx - $halo}]
set east_lx [expr {$macro_ux + $halo}]

set units [dict create \
  west {u_ib_rx_buffer u_ib_tx_queue} \
  east {u_eth_rx_buffer u_eth_tx_queue}]

# Each region is a strip along its edge, as wide as its cells need at the
# density below. A fence takes its area from the rest of the core, so the
# strips stay narrow and the pipeline keeps the remainder of the link region.
set density 0.55
set height [expr {$middle_y - $core_ly}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

foreach slice {0 1} {
  foreach side {west east} {
    set name "link_${side}_$slice"
    set members {}
    set area 0.0
    foreach unit [dict get $units $side] {
      set prefix "u_slice$slice.$unit."
      foreach inst [$block getInsts] {
        if {[string first $prefix [$inst getName]] == 0} {
          lappend members $inst
          set master [$inst getMaster]
          set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        }
      }
    }
    if {![llength $members]} {
      error "link regions: no cells for $name"
    }

    set width [expr {int(ceil($area / $density / $height / $site_width)) * $site_width}]
    if {$side eq "west"} {
      set lx $core_lx
      set ux [expr {$core_lx + $width}]
      if {$ux > $west_ux} {
        error "link regions: $name needs [expr {$width / $dbu}] um"
      }
    } else {
      set ux $core_ux
      set lx [expr {$core_ux - $width}]
      if {$lx < $east_lx} {
        error "link regions: $name needs [expr {$width / $dbu}] um"
      }
    }
    set ly [expr {$slice == 0 ? $middle_y : $core_ly}]
    set uy [expr {$slice == 0 ? $core_uy : $middle_y}]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $lx $ly $ux $uy
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
      $group addInst $inst
    }
    puts [format "link regions: %s %.1f x %.1f um, %d cells" $name \
      [expr {double($ux - $lx) / $dbu}] [expr {double($uy - $ly) / $dbu}] [llength $members]]
  }
}
