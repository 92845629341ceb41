# Clock tree set-up, run ahead of the tree builder

# Clock wires
# The trunk routes on M5 to M7, where the platform's blended clock value of
# 51 ohm/um is far off (M5 has 19). Estimating clock wires as M5 keeps the
# tree builder from adding levels for resistance the trunk will not have.
set_wire_rc -clock -layer M5

# Central band
# The band runs between the inner edges of the two slices' memories, and its
# middle is the middle of the memory columns.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set band_ly [$core yMin]
set band_uy [$core yMax]
set macros_lx [$core xMax]
set macros_ux [$core xMin]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set macros_lx [expr {min($macros_lx, [$box xMin])}]
  set macros_ux [expr {max($macros_ux, [$box xMax])}]
  if {[$box yMax] < $middle_y} {
    set band_ly [expr {max($band_ly, [$box yMax])}]
  } else {
    set band_uy [expr {min($band_uy, [$box yMin])}]
  }
}
if {$band_ly >= $band_uy} {
  error "clock tree: no central band between the slices' memories"
}
set center_x [expr {($macros_lx + $macros_ux) / 2}]
set center_y [expr {($band_ly + $band_uy) / 2}]
set margin [expr {round(2.0 * $dbu)}]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Branch gates
# Each slice gate and port gate roots a branch of 840 to 980 loads, and the
# tree builder puts a buffer of its own behind each one. The synthesized
# ICGx1 in RVT took about 32 ps at SS to drive that buffer, and ICGx8DC in
# SLVT takes about 23.
set gate_cell ICGx8DC_ASAP7_75t_SL
set branch_gates [get_cells {u_slice*.u_slice_gate.u_icg u_slice*.u_port_gate.u_icg}]
if {[llength $branch_gates] != 4} {
  error "clock tree: expected 4 branch gates, found [llength $branch_gates]"
}
set placed {}
foreach cell $branch_gates {
  set inst [$block findInst [get_full_name $cell]]
  replace_cell $cell $gate_cell
  lappend placed $inst

  # Centroid of the branch's loads
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    incr count
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }

  # Every branch spreads around its slice's memories, so its centroid lies
  # over them. The gate takes the nearest point of the central band on its
  # own slice's side instead.
  set x [expr {min(max(round($sum_x / $count), $macros_lx), $macros_ux)}]
  set y [expr {round($sum_y / $count)}]
  if {$y > $middle_y} {
    set y [expr {min(max($y, $center_y + $margin), $band_uy - $margin)}]
  } else {
    set y [expr {min(max($y, $band_ly + $margin), $center_y - $margin)}]
  }
  place_inst -name [$inst getName] -location [list [microns $x] [microns $y]]
}

# Leaf gates
# Synthesis gives every five or six flops a gate of their own, as ICGx1 in
# RVT, the only gate that it may use, and the platform bars every gate from
# the tree builder and the repairs. Into six flops that gate has 90 ps of
# slew at SS, over the clock limit, so the tree builder put a buffer behind
# 1,411 of them. ICGx3 in LVT drives the same load in 33 ps with 29 ps of
# slew.
set leaf_cell ICGx3_ASAP7_75t_L
set leaf_gates [get_cells * -filter "ref_name == ICGx1_ASAP7_75t_R"]
foreach cell $leaf_gates {
  replace_cell $cell $leaf_cell
}

# Centre buffer
# The tree builder always puts a root buffer of its own on the clock port's
# net, and it places that buffer at the pin. Its wire runs up the pin
# channel on the trunk layers to this buffer in the middle of the band,
# which drives the four branch gates and the ungated branch.
set clock_port [get_property [get_clocks clk_core] sources]
set clock_net [[$block findBTerm [get_full_name $clock_port]] getNet]
set center [insert_buffer -net [$clock_net getName] -buffer_cell BUFx24_ASAP7_75t_SL \
  -location [list [microns $center_x] [microns $center_y]] -buffer_name clock_center -net_name clock_center]
lappend placed [$block findInst [get_full_name $center]]

# Legalize and keep
# The tree builder and the repairs leave cells under dont_touch as they are.
detailed_placement
foreach inst $placed {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "clock tree: %s (%s) at %.1f %.1f" [$inst getName] [[$inst getMaster] getName] \
    [microns [$box xMin]] [microns [$box yMin]]]
}
set_dont_touch [concat $branch_gates [list $center]]
puts "clock tree: [llength $leaf_gates] leaf gates made $leaf_cell"
