# Clock gates for the ingress payload registers

# Each ingress buffer's payload loads only when it takes a descriptor, but
# synthesis keeps a multiplexer in front of the head payload, since its
# enable comes late from the link's valid input, and so left 800 flops on
# the free-running port clock. They took most of the 0.92 mW that registers
# burn at idle in release 1.1. Here they get clock gates of their own, whose
# enables hold every cycle in which the payload could load: the head loads
# only with a descriptor at the input or in the spare entry, and the spare
# only with one at the input. The multiplexers stay, so a gate that is open
# changes nothing, and one that is closed stops a register that would have
# kept its value.
set db [ord::get_db]
set block [ord::get_db_block]
# The gates are made as synthesis makes its leaf gates, and the leaf-gate
# swap of the tree set-up that follows makes them ICGx3 with the others.
set ::payload_gate_master [$db findMaster ICGx1_ASAP7_75t_R]
set inverter_master [$db findMaster INVx1_ASAP7_75t_R]
set nand_master [$db findMaster NAND2x1_ASAP7_75t_R]
set ::payload_group_size 12

source $::env(QPX_RELEASE_DIR)/netlist.tcl

# A flop is free-running if no clock gate with a live enable lies above it
proc free_running {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 100} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return 1
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set enable [driver_of [[$inst findITerm ENA] getNet]]
      if {$enable eq "NULL" || ![string match TIEHI* [[[$enable getInst] getMaster] getName]]} {
        return 0
      }
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return 0
    }
  }
  error "payload gates: clock path of [$flop getName] is deeper than 100 cells"
}

# The net behind a port's own buffer
proc port_signal {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    foreach iterm [[[lindex $loads 0] getInst] getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getNet]
      }
    }
  }
  return $net
}

proc centre {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
}

# A cell never shares its name with a net, which the netlist readers refuse
proc new_cell {master name insts} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation {*}[centre $insts]
  $inst setPlacementStatus PLACED
  return $inst
}

# Gates in groups of twelve nearby flops, twice what a leaf gate of
# synthesis drives, so that the gates add little clock load at full load.
# ICGx3 drives twelve flops with about 50 ps of slew at SS.
proc gate_register {flops enable prefix} {
  set block [ord::get_db_block]
  set shift_enable [[[lindex $flops 0] findITerm SE] getNet]
  set band [expr {round(4.32 * [$block getDbUnitsPerMicron])}]
  set ordered [lsort -integer -index 1 [lsort -integer -index 2 [lmap flop $flops {
    lassign [$flop getLocation] x y
    list $flop [expr {$y / $band}] $x
  }]]]
  set ordered [lmap item $ordered {lindex $item 0}]
  set count 0
  for {set first 0} {$first < [llength $ordered]} {incr first $::payload_group_size} {
    set group [lrange $ordered $first [expr {$first + $::payload_group_size - 1}]]
    set gate [new_cell $::payload_gate_master ${prefix}_$count $group]
    set clock [[[lindex $group 0] findITerm CLK] getNet]
    set gated [odb::dbNet_create $block ${prefix}_clock_$count]
    [$gate findITerm CLK] connect $clock
    [$gate findITerm ENA] connect $enable
    [$gate findITerm SE] connect $shift_enable
    [$gate findITerm GCLK] connect $gated
    foreach flop $group {
      set pin [$flop findITerm CLK]
      $pin disconnect
      $pin connect $gated
    }
    incr count
  }
  return $count
}

set gates 0
set flops_gated 0
foreach slice {0 1} {
  foreach link {ib eth} {
    set unit u_slice$slice.u_${link}_rx_buffer
    set valid [port_signal ${link}_rx${slice}_valid]
    set spare_valid [$block findInst "$unit.spare_valid\$_DFF_P_"]
    if {$spare_valid eq "NULL"} {
      error "payload gates: no flop $unit.spare_valid"
    }

    set head {}
    set spare {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![string match SDFH* [[$inst getMaster] getName]] || ![free_running $inst]} {
        continue
      }
      if {[string match "$unit.head_data*" $name]} {
        lappend head $inst
      } elseif {[string match "$unit.spare_data*" $name]} {
        lappend spare $inst
      }
    }

    # Head: a descriptor at the input or in the spare entry, valid | spare_valid
    if {[llength $head]} {
      set prefix payload_gate_${slice}_${link}_head
      set inverter [new_cell $inverter_master ${prefix}_inverter $head]
      set valid_n [odb::dbNet_create $block ${prefix}_valid_n]
      [$inverter findITerm A] connect $valid
      [$inverter findITerm Y] connect $valid_n
      set nand [new_cell $nand_master ${prefix}_nand $head]
      set enable [odb::dbNet_create $block ${prefix}_enable]
      [$nand findITerm A] connect $valid_n
      [$nand findITerm B] connect [[$spare_valid findITerm QN] getNet]
      [$nand findITerm Y] connect $enable
      incr gates [gate_register $head $enable $prefix]
      incr flops_gated [llength $head]
    }

    # Spare: a descriptor at the input
    if {[llength $spare]} {
      incr gates [gate_register $spare $valid payload_gate_${slice}_${link}_spare]
      incr flops_gated [llength $spare]
    }
  }
}
global_connect
puts "payload gates: $gates gates for $flops_gated free-running payload flops"
