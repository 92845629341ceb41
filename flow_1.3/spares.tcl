# Spare cells in the free sites of the routed release 1.2 database

read_db $::env(SPARE_START_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(SPARE_REPORTS)
set dbu [$block getDbUnitsPerMicron]

# Group contents
# Kinds follow the fix model of the specification (Release 1.3, Plan). Tie
# net "a" holds the logic gates' 18 inputs and tie net "b" the 11 inputs of
# the inverters, buffers, flop and clock gate. The tie-high cell drives a
# net of its own, which a fix extends, since sign-off takes a cell without
# a net for fill.
set group_cells {
  nand2_0  NAND2x1_ASAP7_75t_R  a
  nand2_1  NAND2x1_ASAP7_75t_R  a
  nor2_0   NOR2x1_ASAP7_75t_R   a
  nor2_1   NOR2x1_ASAP7_75t_R   a
  aoi22    AOI22x1_ASAP7_75t_R  a
  oai22    OAI22x1_ASAP7_75t_R  a
  xor2     XOR2x2_ASAP7_75t_R   a
  inv_1    INVx1_ASAP7_75t_R    b
  inv_4    INVx4_ASAP7_75t_R    b
  buf_2    BUFx2_ASAP7_75t_R    b
  buf_6    BUFx6f_ASAP7_75t_R   b
  flop     SDFHx1_ASAP7_75t_R   b
  gate     ICGx3_ASAP7_75t_R    b
}
set tie_low TIELOx1_ASAP7_75t_R
set tie_high TIEHIx1_ASAP7_75t_R

# Grid and data-flow points
# The pitch gives 16 um along the wires at the centre of a grid square; a
# point over a memory moves to the nearest row within half a pitch.
set pitch [expr {16 * $dbu}]
set reach [expr {$pitch / 2}]
set dataflow_units {
  "slice 0 slow-path decision" {u_slice0.sel_request*}
  "slice 0 output formatting"  {u_slice0.fmt_desc*}
  "slice 0 translate"          {u_slice0.mod_target*}
  "slice 0 arbiter"            {u_slice0.u_arbiter.*}
  "slice 1 slow-path decision" {u_slice1.sel_request*}
  "slice 1 output formatting"  {u_slice1.fmt_desc*}
  "slice 1 translate"          {u_slice1.mod_target*}
  "slice 1 arbiter"            {u_slice1.u_arbiter.*}
  "register port"              {u_reg_port.*}
  "register crossing"          {u_cmd_crossing.*}
}

# Rows as boxes, left and right ends of their sites
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax]]
}
if {[llength $rows] == 0} {
  error "spares: the database has no rows"
}

# Nearest site of any row, as {distance x y}
proc nearest_row_point {x y} {
  global rows
  set best {}
  foreach row $rows {
    lassign $row row_x0 row_y row_x1
    set site_x [expr {min(max($x, $row_x0), $row_x1 - 2000)}]
    set distance [expr {abs($site_x - $x) + abs($row_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $site_x $row_y]
    }
  }
  return $best
}

set core [$block getCoreArea]
set columns [expr {int(([$core xMax] - [$core xMin]) / $pitch) + 1}]
set lines [expr {int(([$core yMax] - [$core yMin]) / $pitch) + 1}]
set origin_x [expr {[$core xMin] + (([$core xMax] - [$core xMin]) - ($columns - 1) * $pitch) / 2}]
set origin_y [expr {[$core yMin] + (([$core yMax] - [$core yMin]) - ($lines - 1) * $pitch) / 2}]
set points {}
set dropped 0
for {set column 0} {$column < $columns} {incr column} {
  for {set line 0} {$line < $lines} {incr line} {
    set x [expr {$origin_x + $column * $pitch}]
    set y [expr {$origin_y + $line * $pitch}]
    lassign [nearest_row_point $x $y] distance site_x site_y
    if {$distance <= $reach} {
      lappend points [list "grid $column $line" $site_x $site_y]
    } else {
      incr dropped
    }
  }
}
puts "spares: [llength $points] grid points, $dropped dropped over memories"

foreach {unit pattern} $dataflow_units {
  set count 0
  set sum_x 0
  set sum_y 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    error "spares: no cell matches $pattern ($unit)"
  }
  lassign [nearest_row_point [expr {$sum_x / $count}] [expr {$sum_y / $count}]] distance site_x site_y
  lappend points [list $unit $site_x $site_y]
  puts [format "spares: %s at %.2f %.2f um, centroid of %d cells" $unit \
    [expr {double($site_x) / $dbu}] [expr {double($site_y) / $dbu}] $count]
}

# Filler cells
# They give way to the spares and are put back after routing. The start's
# fillers are listed to count those that moved.
proc fillers {} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [string match DECAP* [$master getName]]} {
      dict set found [$inst getName] "[$master getName] [$inst getLocation]"
    }
  }
  return $found
}

set start_fillers [fillers]
remove_fillers
global_route -start_incremental

# Link strips
# A group whose point lies in a link unit's strip joins that strip's group,
# or the legalizer moves it out of the strip.
proc region_group_at {x y} {
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return [lindex [$region getGroups] 0]
      }
    }
  }
  return NULL
}

# Groups
set start_cells [$block getInsts]
set new_cells {}
set tie_nets {}
set group 0
foreach point $points {
  lassign $point unit x y
  set prefix [format "spare_%03d" $group]
  foreach side {a b} {
    set net [odb::dbNet_create $block ${prefix}_low_$side]
    set tie [odb::dbInst_create $block [$db findMaster $tie_low] ${prefix}_tielo_$side]
    [$tie findITerm L] connect $net
    dict set nets $side $net
    lappend new_cells $tie
    lappend tie_nets $net
  }
  set high [odb::dbInst_create $block [$db findMaster $tie_high] ${prefix}_tiehi]
  [$high findITerm H] connect [odb::dbNet_create $block ${prefix}_high]
  lappend new_cells $high
  foreach {kind master side} $group_cells {
    set cell [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$kind]
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect [dict get $nets $side]
      }
    }
    lappend new_cells $cell
  }
  set region_group [region_group_at $x $y]
  foreach cell [lrange $new_cells end-15 end] {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    if {$region_group ne "NULL"} {
      $region_group addInst $cell
    }
  }
  puts "spares: group $prefix for $unit"
  incr group
}
puts "spares: $group groups, [llength $new_cells] cells, [llength $tie_nets] tie nets"

# Legalization
# Every start cell is locked, so only the spares move into free sites.
foreach inst $start_cells {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set report [open $reports/spares.tsv w]
puts $report "cell\tmaster\tx_um\ty_um\tmoved_um"
set worst 0
foreach cell $new_cells {
  lassign [$cell getLocation] x y
  regexp {^(spare_[0-9]+)_} [$cell getName] -> prefix
  set index [scan [string range $prefix 6 end] %d]
  lassign [lindex $points $index] unit target_x target_y
  set moved [expr {double(abs($x - $target_x) + abs($y - $target_y)) / $dbu}]
  set worst [expr {max($worst, $moved)}]
  puts $report [format "%s\t%s\t%.3f\t%.3f\t%.3f" [$cell getName] [[$cell getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $moved]
}
close $report
puts [format "spares: legalization moved a spare at most %.3f um from its point" $worst]

# Routing
# The tie nets are new and have no wires; the router routes them around the
# wiring that it keeps.
global_route -end_incremental
detailed_route -output_drc $reports/spares_drc.rpt -verbose 1
if {![design_is_routed]} {
  error "spares: nets left unrouted"
}
set drc_count 0
if {[file exists $reports/spares_drc.rpt]} {
  set handle [open $reports/spares_drc.rpt]
  set drc_count [regexp -all -line {^violation type} [read $handle]]
  close $handle
}
puts "spares: $drc_count routing violations"
if {$drc_count > 0} {
  error "spares: the router left $drc_count violations"
}

# Fill back
filler_placement $::env(SPARE_FILL_CELLS)
global_connect
check_placement -verbose
set end_fillers [fillers]
set removed 0
set added 0
dict for {name place} $start_fillers {
  if {![dict exists $end_fillers $name] || [dict get $end_fillers $name] ne $place} {
    incr removed
  }
}
dict for {name place} $end_fillers {
  if {![dict exists $start_fillers $name] || [dict get $start_fillers $name] ne $place} {
    incr added
  }
}
puts "spares: fillers: [dict size $start_fillers] at the start, $removed gave way, $added added"

write_db $::env(SPARE_RESULT_DB)
