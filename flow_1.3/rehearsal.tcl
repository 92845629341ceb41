# Rehearsal of a metal-only fix: one gate of each slice's slow-path decision moves to a spare

foreach lef $::env(REHEARSAL_LEFS) {
  read_lef $lef
}
read_def $::env(REHEARSAL_START_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Spare kinds
# A live gate can move to a spare of the same function at any drive. The
# logic gates' inputs sit on tie net "a" of a group, those of the inverters
# and buffers on tie net "b".
set kinds {
  NAND2 nand2 a
  NOR2  nor2  a
  AOI22 aoi22 a
  OAI22 oai22 a
  XOR2  xor2  a
  INV   inv   b
  BUF   buf   b
}
set reach [expr {5 * $dbu}]

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  lassign [center $a] ax ay
  lassign [center $b] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

proc sequential {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 1
  }
  return [expr {[$master findMTerm CLK] ne "NULL"}]
}

proc kind_of {inst} {
  global kinds
  foreach {function kind side} $kinds {
    if {[string match ${function}x* [[$inst getMaster] getName]]} {
      return [list $kind $side]
    }
  }
  return {}
}

# Free spares and tie cells
# A spare is free while its output drives nothing.
set free {}
set ties {a {} b {}}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^spare_[0-9]+_(nand2|nor2|aoi22|oai22|xor2|inv|buf)(_[0-9])?$} $name -> kind]} {
    if {[[$inst findITerm Y] getNet] eq "NULL"} {
      dict lappend free $kind $inst
    }
  } elseif {[regexp {^spare_[0-9]+_tielo_([ab])$} $name -> side]} {
    dict lappend ties $side $inst
  }
}
if {[dict size $free] == 0 || [llength [dict get $ties a]] == 0} {
  error "rehearsal: no free spares or tie cells in the start DEF"
}

proc nearest {inst candidates} {
  set best {}
  foreach candidate $candidates {
    set gap [distance $inst $candidate]
    if {$best eq "" || $gap < [lindex $best 1]} {
      set best [list $candidate $gap]
    }
  }
  return $best
}

# Gate of each slice
# The cone runs back from the D pin of sel_request to the flops, ports and
# memories. Of its gates with a spare kind, the one with the nearest free
# spare moves, and of two alike the one nearer to D.
set changed {}
foreach slice {0 1} {
  set request {}
  foreach inst [$block getInsts] {
    if {[regexp "^u_slice$slice\\.sel_request\\\$" [$inst getName]]} {
      lappend request $inst
    }
  }
  if {[llength $request] != 1} {
    error "rehearsal: [llength $request] sel_request flops in slice $slice"
  }
  set pending [list [[[lindex $request 0] findITerm D] getNet] 0]
  set seen [dict create]
  set best {}
  set cone 0
  while {[llength $pending]} {
    set pending [lassign $pending net depth]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      set gate [$iterm getInst]
      if {![$iterm isOutputSignal] || [sequential $gate]} {
        continue
      }
      incr cone
      foreach input [$gate getITerms] {
        if {[$input isInputSignal]} {
          lappend pending [$input getNet] [expr {$depth + 1}]
        }
      }
      set kind [kind_of $gate]
      if {$kind eq "" || ![dict exists $free [lindex $kind 0]]} {
        continue
      }
      lassign [nearest $gate [dict get $free [lindex $kind 0]]] spare gap
      if {$best eq "" || $gap < [lindex $best 2] || ($gap == [lindex $best 2] && $depth < [lindex $best 3])} {
        set best [list $gate $spare $gap $depth [lindex $kind 1]]
      }
    }
  }
  if {$best eq "" || [lindex $best 2] > $reach} {
    error "rehearsal: slice $slice has no gate of its $cone in the cone with a spare within\
      [expr {$reach / $dbu}] um"
  }
  lassign $best gate spare gap depth side
  set tie [lindex [nearest $gate [dict get $ties $side]] 0]
  set tie_net [[$tie findITerm L] getNet]
  puts [format "rehearsal: slice %d: %s (%s), %d levels before D, moves to %s (%s) at %.3f um;\
    its inputs go to %s" $slice [$gate getName] [[$gate getMaster] getName] $depth [$spare getName] \
    [[$spare getMaster] getName] [expr {double($gap) / $dbu}] [$tie_net getName]]

  # Connections
  foreach iterm [$gate getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set spare_iterm [$spare findITerm [[$iterm getMTerm] getName]]
    set spare_net [$spare_iterm getNet]
    if {$spare_net ne "NULL"} {
      lappend changed $spare_net
      $spare_iterm disconnect
    }
    $iterm disconnect
    $spare_iterm connect $net
    lappend changed $net
    if {[$iterm isInputSignal]} {
      $iterm connect $tie_net
      lappend changed $tie_net
    }
  }
  set kind [lindex [kind_of $gate] 0]
  dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $spare]
}

# Wires of the changed nets
set changed [lmap name [lsort -unique [lmap net $changed {$net getName}]] {$block findNet $name}]
set names [open $::env(REHEARSAL_CHANGED_NETS) w]
foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $names [$net getName]
}
close $names
puts "rehearsal: [llength $changed] nets changed: [lmap net $changed {$net getName}]"

write_def $::env(REHEARSAL_PATCHED_DEF)
