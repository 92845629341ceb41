# Scan chains of qpx_engine stitched again in clock-tree order

# The chains of the place step follow the clock gates, but the gates take
# their order from bands across the die. Two gates that follow each other
# there often sit on branches that part near the root, so a shift path
# between them sees most of the tree's late and early derates, and release
# 1.1 needed 1,392 hold buffers on such paths. Here the flops of each clock
# are ordered by a walk of the built tree, which gives neighbours in a chain
# the longest common clock path, and each chain keeps its scan ports and
# its length.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source $::env(QPX_RELEASE_DIR)/netlist.tcl

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

# Chains as stitched
# Each chain is traced from its scan input through the SI pins to the AND
# gate in front of its scan output. Buffers and inverters that repair put
# on a shift path are passed through.
proc next_flop_inputs {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[is_flop $inst] && $pin eq "SI"} {
      lappend found $iterm
    } elseif {[string match scan_out_gate_* [$inst getName]] && $pin eq "A"} {
      lappend found $iterm
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
      set after [output_net $inst]
      if {$after ne "NULL"} {
        lappend found {*}[next_flop_inputs $after]
      }
    }
  }
  return $found
}

set chains {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set head {}
  set flops {}
  while {1} {
    set inputs [next_flop_inputs $net]
    if {[llength $inputs] != 1} {
      error "scan order: chain $chain reaches [llength $inputs] scan inputs from net [$net getName]"
    }
    set iterm [lindex $inputs 0]
    set inst [$iterm getInst]
    if {$head eq ""} {
      set head [$iterm getNet]
    }
    if {![is_flop $inst]} {
      break
    }
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "scan order: [$inst getName] has no QN net"
    }
  }
  if {[$inst getName] ne "scan_out_gate_$chain"} {
    error "scan order: chain $chain ends at [$inst getName], not scan_out_gate_$chain"
  }
  lappend chains [list $chain $head $inst $flops]
}
if {[llength $chains] != 16} {
  error "scan order: found [llength $chains] chains, expected 16"
}

# Tree walk
# From a clock net, the loads are taken nearest first from where the walk
# stands, a flop as its own place and a buffer or gate as the centre of
# the flops below it. Each branch is finished before the next one starts.
proc below {net} {
  global below_cache
  if {[info exists below_cache($net)]} {
    return $below_cache($net)
  }
  set items {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[is_flop $inst] && $pin eq "CLK"} {
      lappend items [list flop $inst [centre $inst] 1]
    } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] ||
              ([string match ICG* [[$inst getMaster] getName]] && $pin eq "CLK")} {
      set after [output_net $inst]
      if {$after eq "NULL"} {
        continue
      }
      set count 0
      set sum_x 0.0
      set sum_y 0.0
      foreach item [below $after] {
        lassign [lindex $item 2] x y
        set weight [lindex $item 3]
        set count [expr {$count + $weight}]
        set sum_x [expr {$sum_x + $weight * $x}]
        set sum_y [expr {$sum_y + $weight * $y}]
      }
      if {$count > 0} {
        lappend items [list branch $after [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] $count]
      }
    }
  }
  set below_cache($net) $items
  return $items
}

proc walk {net x y} {
  upvar #0 walk_order order
  set items [below $net]
  while {[llength $items]} {
    set best 0
    set best_distance inf
    set index 0
    foreach item $items {
      lassign [lindex $item 2] item_x item_y
      set distance [expr {abs($item_x - $x) + abs($item_y - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    lassign $item kind object point
    if {$kind eq "flop"} {
      lappend order $object
      lassign $point x y
    } else {
      lassign [walk $object $x $y] x y
    }
  }
  return [list $x $y]
}

# The first stage of a synchronizer may be metastable, so no chain ends on it
proc is_first_stage {inst} {
  regexp {(^|\.)u_\w*sync\.first_stage} [$inst getName]
}

# New order, clock by clock
# The chains of one clock share its flops in tree order, each taking as
# many as it had. The walk starts at the first flop of the clock's first
# chain.
proc clock_port {net} {
  for {set depth 0} {$depth < 100} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      set ports [$net getBTerms]
      return [expr {[llength $ports] ? [[lindex $ports 0] getName] : ""}]
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      set input [[$driver getInst] findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set summary {}
set order_record {}
set moved 0
foreach clock {clk_core clk_reg} {
  set own {}
  foreach item $chains {
    set first [lindex $item 3 0]
    if {[clock_port [[$first findITerm CLK] getNet]] eq $clock} {
      lappend own $item
    }
  }
  if {![llength $own]} {
    error "scan order: no chain on $clock"
  }
  set members [concat {*}[lmap item $own {lindex $item 3}]]
  set member_set [dict create]
  foreach inst $members {
    dict set member_set $inst 1
  }

  set ::walk_order {}
  array unset ::below_cache
  lassign [centre [lindex $own 0 3 0]] start_x start_y
  walk [[$block findBTerm $clock] getNet] $start_x $start_y
  set ordered {}
  foreach inst $::walk_order {
    if {[dict exists $member_set $inst]} {
      lappend ordered $inst
    }
  }
  if {[llength $ordered] != [llength $members]} {
    error "scan order: the $clock tree reaches [llength $ordered] of its [llength $members] chained flops"
  }

  # Stitch
  set start 0
  foreach item $own {
    lassign $item chain head gate old
    set length [llength $old]
    set cells [lrange $ordered $start [expr {$start + $length - 1}]]
    incr start $length
    if {[is_first_stage [lindex $cells end]]} {
      set end [lindex $cells end]
      set cells [linsert [lrange $cells 0 end-1] end-1 $end]
    }
    if {[is_first_stage [lindex $cells end]]} {
      error "scan order: chain $chain ends on two synchronizer stages"
    }

    set previous $head
    set position 0
    foreach inst $cells {
      set scan_input [$inst findITerm SI]
      if {[$scan_input getNet] ne $previous} {
        $scan_input disconnect
        $scan_input connect $previous
        incr moved
      }
      set previous [[$inst findITerm QN] getNet]
      lappend order_record [list $chain $position [$inst getName]]
      incr position
    }
    set gate_input [$gate findITerm A]
    if {[$gate_input getNet] ne $previous} {
      $gate_input disconnect
      $gate_input connect $previous
    }
    lappend summary [list $chain $clock $length [expr {$length % 2}] \
      [[lindex $cells 0] getName] [[lindex $cells end] getName]]
  }
}

# Buffers left without loads
# A repair buffer that fed only a scan input of the old order now drives
# nothing, and goes with its net.
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
      continue
    }
    set net [output_net $inst]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set again 1
    }
  }
}

# Chain record, as the place step writes it
set record [open $::env(RESULTS_DIR)/scan_chains_cts.tsv w]
puts $record "chain\tclock\tscan_in\tscan_out\tlength\tinverting\tfirst\tlast"
foreach item [lsort -integer -index 0 $summary] {
  lassign $item index clock length parity first last
  puts $record "$index\t$clock\tscan_in\[$index\]\tscan_out\[$index\]\t$length\t$parity\t$first\t$last"
}
close $record
set record [open $::env(RESULTS_DIR)/scan_order_cts.tsv w]
puts $record "chain\tposition\tflop"
foreach item $order_record {
  puts $record [join $item \t]
}
close $record

puts "scan order: $moved scan inputs moved, $removed unloaded buffers removed, lengths\
  [lmap item [lsort -integer -index 0 $summary] {lindex $item 2}]"
