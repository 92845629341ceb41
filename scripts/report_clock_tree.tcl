# Clock tree figures of a qpx_engine database at one corner

foreach library $env(TREE_LIBS) {
  read_liberty $library
}
if {[file extension $env(TREE_DB)] eq ".def"} {
  foreach lef $env(TREE_LEFS) {
    read_lef $lef
  }
  read_def $env(TREE_DB)
} else {
  read_db $env(TREE_DB)
}

# Constraints and parasitics
# A routed database is timed from its SPEF, read again behind the
# constraints for their loads. Before routing, clock wires are estimated as
# M5, as in the flow's tree step.
set ::clock_tree_built 1
set routed [expr {[info exists env(TREE_SPEF)] && $env(TREE_SPEF) ne ""}]
if {$routed} {
  read_spef $env(TREE_SPEF)
}
read_sdc $env(TREE_SDC)
source $env(TREE_RC)
set_propagated_clock [all_clocks]
if {$routed} {
  read_spef $env(TREE_SPEF)
  puts "parasitics: $env(TREE_SPEF)"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "parasitics: placement estimate"
}
puts "database: $env(TREE_DB)"

set block [ord::get_db_block]

# Clock network
# Each clock is walked from its port through buffers, inverters and clock
# gates, and every other clock pin is a sink. A sink keeps its branch (the
# slice or port gate above it), and the buffers and gates on its way.
proc tree_role {iterm} {
  set master [[$iterm getInst] getMaster]
  set name [$master getName]
  if {[string match ICG* $name]} {
    return [expr {[[$iterm getMTerm] getName] eq "CLK" ? "gate" : "other"}]
  }
  if {[regexp {^(BUF|INV|HB)} $name]} {
    return buffer
  }
  return sink
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "clock tree: [$inst getName] drives nothing"
}

set clocks {clk_core clk_reg}
set sinks [dict create]
set tree_cells [dict create]
set trunk_nets [dict create]
foreach clock $clocks {
  dict set tree_cells $clock [dict create]
  dict set trunk_nets $clock 0
  set pending [list [list [[$block findBTerm $clock] getNet] root 0 0]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net branch buffers gates
    set pending [lrange $pending 1 end]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      switch [tree_role $iterm] {
        buffer {
          dict set tree_cells $clock [$inst getName] [[$inst getMaster] getName]
          lappend pending [list [output_net $inst] $branch [expr {$buffers + 1}] $gates]
        }
        gate {
          dict set tree_cells $clock [$inst getName] [[$inst getMaster] getName]
          set next $branch
          if {[regexp {^u_slice(\d)\.u_(slice|port)_gate\.u_icg$} [$inst getName] -> slice kind]} {
            set next "$kind$slice"
          }
          lappend pending [list [output_net $inst] $next $buffers [expr {$gates + 1}]]
        }
        sink {
          set leaf 1
          set pin "[$inst getName]/[[$iterm getMTerm] getName]"
          dict set sinks $clock $pin [list $branch $buffers $gates [[$inst getMaster] isBlock]]
        }
      }
    }
    if {!$leaf} {
      dict incr trunk_nets $clock
    }
  }
}

# Latency of a sink, midway between its early and late rising arrival, as
# sign-off takes it
proc latency {name} {
  set pin [get_pins $name]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    error "clock tree: no clock arrival at $name"
  }
  return [expr {($early + $late) / 2.0}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc spread {values} {
  set sorted [lsort -real $values]
  return [format "min %.1f mean %.1f max %.1f skew %.1f (%d pins)" [lindex $sorted 0] [mean $values] \
    [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}] [llength $values]]
}

# Registers on port paths: the ends of the paths from the clock's inputs
# and the starts of the paths into its outputs
proc port_registers {ports} {
  set found [dict create]
  set inputs [get_ports $ports -filter "direction == input"]
  set outputs [get_ports $ports -filter "direction == output"]
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    dict set found [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
  }
  foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 100 \
      -unique_paths_to_endpoint] {
    dict set found [get_full_name [get_cells -of_objects [get_property $path startpoint]]] 1
  }
  return $found
}
set clock_ports [dict create clk_core {ib_* eth_*} clk_reg {reg_*}]

# Limits
# Port registers must lie within 5% of the period from the mean (the sign-off
# bar on ASAP7), memories within 15 ps of the flops' mean, and every sink's
# clock slew within the grade's clock limit.
set port_share 0.05
set memory_window 15.0
source $env(QPX_GRADE)
set slew_limit $grade_max_transition_clock
set verdicts {}
proc verdict {pass text} {
  upvar verdicts verdicts
  lappend verdicts "[expr {$pass ? "PASS" : "FAIL"}] $text"
}

foreach clock $clocks {
  puts "\n== $clock"
  set flops {}
  set by_branch [dict create]
  set depths [dict create]
  set latencies [dict create]
  set unbuffered 0
  dict for {pin facts} [dict get $sinks $clock] {
    lassign $facts branch buffers gates macro
    set time [latency $pin]
    dict set latencies $pin $time
    dict incr depths "$buffers buffers, $gates gates"
    if {$buffers == 0} {
      incr unbuffered
    }
    if {$macro} {
      dict lappend by_branch "$branch memories" $time
    } else {
      lappend flops $time
      dict lappend by_branch $branch $time
    }
  }
  set flop_mean [mean $flops]
  puts "registers: [spread $flops]"
  foreach branch [lsort [dict keys $by_branch]] {
    puts "  $branch: [spread [dict get $by_branch $branch]]"
  }
  puts "depth from the port (sinks):"
  foreach depth [lsort -dictionary [dict keys $depths]] {
    puts "  $depth: [dict get $depths $depth]"
  }
  verdict [expr {$unbuffered == 0}] "$clock tree: $unbuffered of [dict size $latencies] sinks reached through no buffer"

  # Clock slew
  set slew 0.0
  foreach pin [dict keys $latencies] {
    set slew [expr {max($slew, [get_property [get_pins $pin] slew_max])}]
  }
  verdict [expr {$slew <= $slew_limit}] [format "%s slew: %.1f ps at most, limit %g ps" $clock $slew $slew_limit]

  # Port skew, the farthest port register from the mean
  set registers [port_registers [dict get $clock_ports $clock]]
  set worst 0.0
  set worst_pin ""
  set count 0
  dict for {pin facts} [dict get $sinks $clock] {
    if {[lindex $facts 3] || ![dict exists $registers [string map {\\ ""} [file dirname $pin]]]} {
      continue
    }
    incr count
    set off [expr {abs([dict get $latencies $pin] - $flop_mean)}]
    if {$off > $worst} {
      set worst $off
      set worst_pin $pin
    }
  }
  set bar [expr {$port_share * [get_property [get_clocks $clock] period]}]
  verdict [expr {$count > 0 && $worst <= $bar}] \
    [format "%s port skew: %.1f ps over %d port registers (%s), limit %.1f ps" $clock $worst $count $worst_pin $bar]

  # Memories against the flops' mean
  dict for {pin facts} [dict get $sinks $clock] {
    if {[lindex $facts 3]} {
      set off [expr {[dict get $latencies $pin] - $flop_mean}]
      verdict [expr {abs($off) <= $memory_window}] \
        [format "%s memory %s: %.1f ps, %+.1f ps from the flops' mean, window %g ps" $clock $pin \
          [dict get $latencies $pin] $off $memory_window]
    }
  }

  # Tree cells
  set masters [dict create]
  foreach master [dict values [dict get $tree_cells $clock]] {
    dict incr masters $master
  }
  puts "tree cells: [dict size [dict get $tree_cells $clock]] buffers and gates, [dict get $trunk_nets $clock] trunk nets"
  foreach master [lsort [dict keys $masters]] {
    puts "  $master [dict get $masters $master]"
  }
}

puts ""
puts [format "setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
puts ""
puts [join $verdicts "\n"]
