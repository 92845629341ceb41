# Reserved opcode 0x15 to the slow path, on the routed release 1.0 database

# Views and constraints
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X

set block [ord::get_db_block]
set reports $::env(ECO_REPORTS)

# Registers of each slice
# The change is made at the D pin of sel_request, which takes rd_request
# from the RD stage. The reserved code is decoded from the five low opcode
# bits of rd_desc, whose flops drive only their inverted output QN. The
# database keeps the escapes of bus bits in instance names.
set opcode_bits {152 153 154 155 156}
set registers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_slice([01])\.(rd_desc\\?\[(15[2-6])\\?\]|sel_request)\$} [$inst getName] -> slice name bit]} {
    set key [expr {$bit eq "" ? "$slice request" : "$slice $bit"}]
    if {[dict exists $registers $key]} {
      error "eco: two flops for $key"
    }
    dict set registers $key $inst
  }
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: [$inst getName] has no net on $pin"
  }
  return [$iterm getNet]
}

proc place_at {inst x y} {
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# Timing of the sel_request inputs, before and after
proc report_request_paths {stage} {
  global reports
  extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
  set spef $reports/eco_$stage.spef
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  set pins [get_pins -hierarchical {u_slice*.sel_request$*/D}]
  if {[llength $pins] != 2} {
    error "eco: [llength $pins] sel_request D pins found"
  }
  foreach pin $pins {
    set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max -corner slow] 0] slack]
    set hold [get_property [lindex [find_timing_paths -to $pin -path_delay min -corner fast] 0] slack]
    puts [format "eco: %s %s: setup %.1f ps at slow, hold %.1f ps at fast" $stage [get_full_name $pin] \
      $setup $hold]
  }
  puts [format "eco: %s: worst setup %.1f ps at slow, worst hold %.1f ps at fast" $stage \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
}

report_request_paths before

# Filler cells
# They are taken out so that the new cells find free sites, and put back
# after routing. The start's fillers are listed to count those that moved.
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

# Gates
# For each slice: reserved_ones = b4 & b2 & b0, from the inverted outputs;
# not_reserved = !(reserved_ones & !b3 & !b1); the new D of sel_request is
# its old D and not_reserved. The decode sits beside the opcode flops and
# the AND beside sel_request. A gate is named after its net and
# kind, since a netlist reader refuses a cell and a net of one name.
set new_cells {}
set touched_nets {}
foreach slice {0 1} {
  foreach key [list "$slice request" {*}[lmap bit $opcode_bits {list $slice $bit}]] {
    if {![dict exists $registers $key]} {
      error "eco: no flop for $key"
    }
  }
  set request [dict get $registers "$slice request"]
  set opcode [dict create]
  set sum_x 0
  set sum_y 0
  foreach bit $opcode_bits {
    set flop [dict get $registers "$slice $bit"]
    if {[$flop findITerm QN] eq "NULL"} {
      error "eco: [$flop getName] has no QN"
    }
    dict set opcode $bit [pin_net $flop QN]
    lassign [$flop getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set old_request [pin_net $request D]
  set driver [$old_request getFirstOutput]
  if {$driver eq "NULL"} {
    error "eco: [$old_request getName] has no driver"
  }
  lappend touched_nets $old_request {*}[dict values $opcode]

  set prefix u_slice$slice
  set gates {
    reserved_ones     NOR3x1_ASAP7_75t_L
    not_reserved      NAND3x1_ASAP7_75t_L
    request_permitted AND2x2_ASAP7_75t_L
  }
  foreach {name master} $gates {
    set kind [string tolower [regsub {[0-9]*x.*} $master ""]]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $prefix.${name}_$kind]
    set net [odb::dbNet_create $block $prefix.$name]
    [$cell findITerm Y] connect $net
    dict set cells $name $cell
    lappend new_cells $cell
    lappend touched_nets $net
  }
  set ones [dict get $cells reserved_ones]
  set match [dict get $cells not_reserved]
  set permit [dict get $cells request_permitted]
  [$ones findITerm A] connect [dict get $opcode 156]
  [$ones findITerm B] connect [dict get $opcode 154]
  [$ones findITerm C] connect [dict get $opcode 152]
  [$match findITerm A] connect [$block findNet $prefix.reserved_ones]
  [$match findITerm B] connect [dict get $opcode 155]
  [$match findITerm C] connect [dict get $opcode 153]
  [$permit findITerm A] connect $old_request
  [$permit findITerm B] connect [$block findNet $prefix.not_reserved]
  set d [$request findITerm D]
  $d disconnect
  $d connect [$block findNet $prefix.request_permitted]

  set center_x [expr {$sum_x / 5.0}]
  set center_y [expr {$sum_y / 5.0}]
  place_at $ones $center_x $center_y
  place_at $match $center_x $center_y
  lassign [$request getLocation] x y
  place_at $permit $x $y
  puts "eco: slice $slice: D of [$request getName] was [$old_request getName], driven by\
    [[$driver getInst] getName] ([[[$driver getInst] getMaster] getName])"
}

# Legalization
# Every start cell is locked, so only the new cells move into free sites.
set locked {}
foreach inst [$block getInsts] {
  if {$inst ni $new_cells && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach cell $new_cells {
  lassign [$cell getLocation] x y
  puts [format "eco: placed %s (%s) at %.3f %.3f um" [$cell getName] [[$cell getMaster] getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# Routing
# Only the nets whose pins changed lose their wires, and the router then
# routes them around the wiring it keeps.
foreach net $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $touched_nets] nets to route: [lmap net $touched_nets {$net getName}]"
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
if {![design_is_routed]} {
  error "eco: nets left unrouted"
}
set drc_count 0
if {[file exists $reports/eco_drc.rpt]} {
  set report [open $reports/eco_drc.rpt]
  set drc_count [regexp -all -line {^violation type} [read $report]]
  close $report
}
puts "eco: $drc_count routing violations"
if {$drc_count > 0} {
  error "eco: the router left $drc_count violations"
}

# Fill back
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement -verbose
set end_fillers [fillers]
set removed 0
set added 0
dict for {name place} $start_fillers {
  if {![dict exists $end_fillers $name] || [dict get $end_fillers $name] ne $place} {
    incr removed
    puts "eco: filler $name $place gave way"
  }
}
dict for {name place} $end_fillers {
  if {![dict exists $start_fillers $name] || [dict get $start_fillers $name] ne $place} {
    incr added
    puts "eco: filler $name $place added"
  }
}
puts "eco: fillers: [dict size $start_fillers] at the start, $removed gave way, $added added"

report_request_paths after
write_db $::env(ECO_RESULT_DB)
