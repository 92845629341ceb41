# Routing layers of the clock nets of qpx_engine

source [file join [file dirname [info script]] wire_segments.tcl]

foreach lef $env(REPORT_LEFS) {
  read_lef $lef
}
read_def $env(REPORT_DEF)
set guided [expr {[info exists env(REPORT_GUIDES)] && $env(REPORT_GUIDES) ne ""}]
if {$guided} {
  read_guides $env(REPORT_GUIDES)
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Layer range of the grade
set grade [open $env(REPORT_GRADE_MK)]
set grade_text [read $grade]
close $grade
if {![regexp -line {^export MIN_CLK_ROUTING_LAYER = (\S+)$} $grade_text -> bottom_name] ||
    ![regexp -line {^export GRADE_CLOCK_TOP_LAYER = (\S+)$} $grade_text -> top_name]} {
  error "no clock layer range in $env(REPORT_GRADE_MK)"
}
set bottom [[$tech findLayer $bottom_name] getRoutingLevel]
set top [[$tech findLayer $top_name] getRoutingLevel]

# A wire or guide below the range is allowed only where it lies within this
# distance of a pin of its own net, where the via stack comes down to the cell.
set access [expr {round($env(REPORT_ACCESS_UM) * $dbu)}]

# Buffers and inverters pass the clock on, and so does a gate from its CLK pin
proc passes_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[string match ICG* [$master getName]]} {
    return [expr {[[$iterm getMTerm] getName] eq "CLK"}]
  }
  return [regexp {^(BUF|INV|CKINV|HB)} [$master getName]]
}

proc add_length {lengths level length} {
  if {[dict exists $lengths $level]} {
    set length [expr {[dict get $lengths $level] + $length}]
  }
  dict set lengths $level $length
  return $lengths
}

proc clock_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc pin_boxes {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

proc near_pin {boxes xl yl xh yh limit} {
  foreach box $boxes {
    lassign $box pin_xl pin_yl pin_xh pin_yh
    if {$xl >= $pin_xl - $limit && $xh <= $pin_xh + $limit && $yl >= $pin_yl - $limit && $yh <= $pin_yh + $limit} {
      return 1
    }
  }
  return 0
}

# Length on each layer of a net's routed wires, or of its guides before
# routing. A piece below the range within the access bound of a pin of its
# own net is let through and counted apart. Any other piece off the range is
# stray.
proc net_layers {net} {
  global guided access dbu bottom top
  set lengths [dict create]
  set access_lengths [dict create]
  set access_pieces 0
  set longest 0.0
  set stray 0.0
  set boxes [pin_boxes $net]
  set pieces {}
  if {$guided} {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set long [expr {max([$box dx], [$box dy])}]
      lappend pieces [list [$guide getLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $long]
    }
  } else {
    set pieces [wire_segments $net]
  }
  foreach piece $pieces {
    lassign $piece layer xl yl xh yh long
    set level [$layer getRoutingLevel]
    set length [expr {double($long) / $dbu}]
    set lengths [add_length $lengths $level $length]
    if {$level >= $bottom && $level <= $top} {
      continue
    }
    if {$level < $bottom && [near_pin $boxes $xl $yl $xh $yh $access]} {
      set access_lengths [add_length $access_lengths $level $length]
      incr access_pieces
      set longest [expr {max($longest, $length)}]
    } else {
      set stray [expr {$stray + $length}]
    }
  }
  return [list $lengths $stray $access_lengths $access_pieces $longest]
}

proc total {lengths} {
  set sum 0.0
  foreach length [dict values $lengths] {
    set sum [expr {$sum + $length}]
  }
  return $sum
}

proc layer_summary {lengths {digits 1}} {
  global tech
  set words {}
  foreach level [lsort -integer [dict keys $lengths]] {
    lappend words [format "%s %.${digits}f" [[$tech findRoutingLayer $level] getName] [dict get $lengths $level]]
  }
  return [join $words ", "]
}

# Clock nets, from each clock port through buffers, inverters and gates
set pending {}
foreach port $env(REPORT_CLOCK_PORTS) {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no clock port $port"
  }
  lappend pending [list [$bterm getNet] $port 0]
}
set trunks {}
set leaves {}
set seen [dict create]
while {[llength $pending] > 0} {
  set pending [lassign $pending item]
  lassign $item net root depth
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set stages 0
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    if {[passes_clock $iterm]} {
      incr stages
      set next [clock_output [$iterm getInst]]
      if {$next ne "NULL"} {
        lappend pending [list $next $root [expr {$depth + 1}]]
      }
    } else {
      incr sinks
    }
  }
  if {$stages > 0} {
    lappend trunks [list $net $root $depth $stages $sinks]
  } else {
    lappend leaves [list $net $root $depth $sinks]
  }
}
if {[llength $trunks] == 0} {
  error "no clock net drives a buffer, inverter or gate"
}

# Trunk nets
puts "Clock nets from the root to the last buffer level, lengths in um ($bottom_name to $top_name wanted)"
puts "access: wire below $bottom_name within $env(REPORT_ACCESS_UM) um of a pin of its net, let through"
puts "stray: any other wire off $bottom_name to $top_name"
puts [format "%-6s %-10s %5s %6s %6s %8s %8s  %s" verdict clock depth stages sinks access stray layers]
set failed 0
set stray_nets 0
set access_rows {}
set access_all [dict create]
set access_count 0
set access_longest 0.0
foreach trunk [lsort -index 2 -integer $trunks] {
  lassign $trunk net root depth stages sinks
  lassign [net_layers $net] lengths stray access_lengths access_pieces longest
  set verdict PASS
  if {[dict size $lengths] == 0} {
    set verdict FAIL
    set summary "not routed"
  } else {
    set summary [layer_summary $lengths]
    if {$stray > 0.0} {
      set verdict FAIL
      incr stray_nets
    }
  }
  if {$verdict ne "PASS"} {
    incr failed
  }
  if {$access_pieces > 0} {
    lappend access_rows [list [$net getName] $access_pieces $access_lengths]
    dict for {level length} $access_lengths {
      set access_all [add_length $access_all $level $length]
    }
    incr access_count $access_pieces
    set access_longest [expr {max($access_longest, $longest)}]
  }
  puts [format "%-6s %-10s %5d %6d %6d %8.2f %8.2f  %s  %s" $verdict $root $depth $stages $sinks \
    [total $access_lengths] $stray [$net getName] $summary]
}

# Pin access let through
puts ""
puts "Pin-access pieces below $bottom_name, within $env(REPORT_ACCESS_UM) um of a pin of their own net"
puts [format "%-44s %6s %8s  %s" net pieces um layers]
foreach row $access_rows {
  lassign $row name pieces access_lengths
  puts [format "%-44s %6d %8.3f  %s" $name $pieces [total $access_lengths] [layer_summary $access_lengths 3]]
}
puts [format "%-44s %6d %8.3f  %s" "all [llength $access_rows] nets" $access_count [total $access_all] \
  [layer_summary $access_all 3]]

# Leaf nets, for the record
set leaf_lengths [dict create]
foreach leaf $leaves {
  lassign [net_layers [lindex $leaf 0]] lengths
  dict for {level length} $lengths {
    set leaf_lengths [add_length $leaf_lengths $level $length]
  }
}
puts ""
puts "Leaf nets: [llength $leaves], lengths in um: [layer_summary $leaf_lengths]"

set source [expr {$guided ? "route guides" : "routed wires"}]
set access_summary [format "%.2f um of pin access in %d pieces on %d nets, longest piece %.3f um" \
  [total $access_all] $access_count [llength $access_rows] $access_longest]
if {$failed > 0} {
  puts "FAIL clock_layers: $failed of [llength $trunks] trunk nets leave $bottom_name to $top_name ($source),\
 $stray_nets with stray wire, $access_summary"
  exit 1
}
puts "PASS clock_layers: [llength $trunks] trunk nets on $bottom_name to $top_name ($source), [llength $leaves] leaf nets,\
 $access_summary"
