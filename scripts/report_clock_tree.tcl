# Clock tree figures of a qpx_engine database at one corner, in functional or scan shift mode

set mode $env(TREE_MODE)
if {$mode ni {func shift}} {
  error "clock tree: unknown mode $mode"
}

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
if {$mode eq "shift"} {
  puts "mode: scan shift, chains $env(TREE_CHAINS)"
}

set block [ord::get_db_block]

# Clock network
# Each clock is walked from its port through buffers, inverters and clock
# gates, and every other clock pin is a sink. A sink keeps its branch (the
# slice or port gate above it), the buffers and gates on its way and the
# last gate above it.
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
  set pending [list [list [[$block findBTerm $clock] getNet] root 0 0 ungated]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net branch buffers gates gate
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
          lappend pending [list [output_net $inst] $branch [expr {$buffers + 1}] $gates $gate]
        }
        gate {
          dict set tree_cells $clock [$inst getName] [[$inst getMaster] getName]
          set next $branch
          if {[regexp {^u_slice(\d)\.u_(slice|port)_gate\.u_icg$} [$inst getName] -> slice kind]} {
            set next "$kind$slice"
          }
          lappend pending [list [output_net $inst] $next $buffers [expr {$gates + 1}] [$inst getName]]
        }
        sink {
          set leaf 1
          set pin "[$inst getName]/[[$iterm getMTerm] getName]"
          dict set sinks $clock $pin [list $branch $buffers $gates [[$inst getMaster] isBlock] $gate]
        }
      }
    }
    if {!$leaf} {
      dict incr trunk_nets $clock
    }
  }
}

# Scan chains
# The chain file gives each chain's ends, length and parity. The order in
# between is traced back from every SI pin through the buffers and inverters
# that repair put on the shift nets, and the trace must agree with the file.
# Every scan flop must lie on exactly one chain.
proc shift_source {net cells} {
  set inverters 0
  while {1} {
    if {$net eq "NULL"} {
      error "clock tree: a shift path ends on an unconnected pin"
    }
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    set ports [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "INPUT" ? [$bterm getName] : [continue]}}]
    if {[llength $drivers] + [llength $ports] != 1} {
      error "clock tree: shift net [$net getName] has [llength $drivers] cell and [llength $ports] port drivers"
    }
    if {[llength $ports]} {
      return [list port [lindex $ports 0] $inverters]
    }
    set inst [[lindex $drivers 0] getInst]
    set master [$inst getMaster]
    if {[[[lindex $drivers 0] getMTerm] getName] eq "QN" && [$master findMTerm SI] ne "NULL"} {
      return [list flop [$inst getName] $inverters]
    }
    if {![regexp $cells [$master getName]]} {
      error "clock tree: shift net [$net getName] is driven by [$inst getName] ([$master getName])"
    }
    if {[regexp {^(INV|CKINV)} [$master getName]]} {
      incr inverters
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc tie_low_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

if {$mode eq "shift"} {
  set following [dict create]
  set scan_flops 0
  set spare_flops 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] eq "NULL"} {
      continue
    }

    # A spare flop has its scan input on a tie-low cell and is in no chain
    set si_net [[$inst findITerm SI] getNet]
    if {$si_net ne "NULL" && [tie_low_net $si_net]} {
      incr spare_flops
      continue
    }
    incr scan_flops
    lassign [shift_source [[$inst findITerm SI] getNet] {^(BUF|INV|CKINV|HB)}] kind source inverters
    if {[dict exists $following $source]} {
      error "clock tree: $source drives the SI of [lindex [dict get $following $source] 0] and of [$inst getName]"
    }
    dict set following $source [list [$inst getName] $inverters]
  }

  set file [open $env(TREE_CHAINS)]
  set lines [split [string trimright [read $file] "\n"] "\n"]
  close $file
  set columns {chain clock scan_in scan_out length inverting first last}
  if {[split [lindex $lines 0] "\t"] ne $columns} {
    error "clock tree: $env(TREE_CHAINS) has the columns [split [lindex $lines 0] "\t"], not $columns"
  }
  set links {}
  set chained 0
  set chain_count 0
  foreach line [lrange $lines 1 end] {
    set fields [split $line "\t"]
    if {[llength $fields] != [llength $columns]
        || ![string is integer -strict [lindex $fields 4]] || [lindex $fields 5] ni {0 1}} {
      error "clock tree: unreadable chain line: $line"
    }
    lassign $fields chain clock scan_in scan_out length inverting first last
    foreach flop [list $first $last] {
      if {[$block findInst $flop] eq "NULL"} {
        error "clock tree: chain $chain names $flop, which the database does not have"
      }
    }
    foreach port [list $scan_in $scan_out] {
      if {[$block findBTerm $port] eq "NULL"} {
        error "clock tree: chain $chain names the port $port, which the database does not have"
      }
    }
    if {$clock ni $clocks} {
      error "clock tree: chain $chain is on $clock, which is not one of $clocks"
    }

    # Walk from the scan input, then back from the scan output through its gate
    set members {}
    set parity 0
    set source $scan_in
    while {[dict exists $following $source]} {
      lassign [dict get $following $source] source inverters
      lappend members $source
      set parity [expr {$parity + $inverters + 1}]
    }
    lassign [shift_source [[$block findBTerm $scan_out] getNet] {^(BUF|INV|CKINV|HB|AND2)}] kind end inverters
    set parity [expr {($parity + $inverters) % 2}]
    set traced "[llength $members] flops from [lindex $members 0] to [lindex $members end], parity $parity"
    if {[lindex $members 0] ne $first || [lindex $members end] ne $last || $end ne $last
        || [llength $members] != $length || $parity != $inverting} {
      error "clock tree: chain $chain is listed as $length flops from $first to $last, parity $inverting,\
        and traced as $traced, ending at $scan_out from $end"
    }
    foreach flop $members {
      if {![dict exists $sinks $clock "$flop/CLK"]} {
        error "clock tree: chain $chain on $clock holds $flop, which $clock does not reach"
      }
    }
    for {set index 1} {$index < $length} {incr index} {
      lappend links [list $chain $clock [lindex $members [expr {$index - 1}]] [lindex $members $index]]
    }
    incr chained $length
    incr chain_count
  }
  if {$chained != $scan_flops} {
    error "clock tree: the chains hold $chained flops of the database's $scan_flops"
  }
  puts "scan flops $scan_flops in $chain_count chains, and $spare_flops spare flops with the scan input tied low"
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
if {$mode eq "func"} {
  set clock_ports [dict create clk_core {ib_* eth_*} clk_reg {reg_*}]
} else {
  set clock_ports [dict create clk_core {scan_in* scan_out*} clk_reg {scan_in* scan_out*}]
}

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
proc note {text} {
  upvar verdicts verdicts
  lappend verdicts "INFO $text"
}

# The scan ports in shift mode are held to the bar of the functional period,
# the tighter one, so the functional constraints are read for their periods.
set port_periods [dict create]
if {$mode eq "func"} {
  foreach clock $clocks {
    dict set port_periods $clock [get_property [get_clocks $clock] period]
  }
} else {
  set file [open $env(TREE_FUNC_SDC)]
  foreach {line clock period} [regexp -all -inline -line {^create_clock -name (\S+) -period ([\d.]+) } [read $file]] {
    dict set port_periods $clock $period
  }
  close $file
  foreach clock $clocks {
    if {![dict exists $port_periods $clock]} {
      error "clock tree: $env(TREE_FUNC_SDC) gives no period for $clock"
    }
  }
}

set arrivals [dict create]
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
    dict set arrivals $pin $time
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
  set bar [expr {$port_share * [dict get $port_periods $clock]}]
  verdict [expr {$count > 0 && $worst <= $bar}] \
    [format "%s port skew: %.1f ps over %d port registers (%s), limit %.1f ps" $clock $worst $count $worst_pin $bar]

  # Memories against the flops' mean
  dict for {pin facts} [dict get $sinks $clock] {
    if {[lindex $facts 3]} {
      set off [expr {[dict get $latencies $pin] - $flop_mean}]
      # The window bounds functional paths, so shift mode gives the figure alone
      if {$mode eq "shift"} {
        note [format "%s memory %s: %.1f ps, %+.1f ps from the flops' mean" $clock $pin [dict get $latencies $pin] $off]
        continue
      }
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

# Shift links
# A link's skew is the capture flop's clock arrival minus the launch flop's,
# so a positive skew eats into the link's hold margin.
if {$mode eq "shift"} {
  puts "\n== shift links"
  set skews [dict create]
  set rows {}
  foreach link $links {
    lassign $link chain clock launch capture
    set skew [expr {[dict get $arrivals "$capture/CLK"] - [dict get $arrivals "$launch/CLK"]}]
    dict lappend skews $clock $skew
    dict lappend skews all $skew
    lappend rows [list $skew $chain $clock $launch $capture]
  }
  puts "$chain_count chains, $chained flops, [llength $links] links"
  foreach group [list {*}$clocks all] {
    set values [lsort -real [dict get $skews $group]]
    set summary [format "%d links, largest %+.1f ps, least %+.1f ps, mean %+.2f ps, mean magnitude %.1f ps" \
      [llength $values] [lindex $values end] [lindex $values 0] [mean $values] [mean [lmap value $values {expr {abs($value)}}]]]
    puts "$group: $summary"
    note "shift link skew, $group: $summary"
  }

  set bin_size 5
  set bins [dict create]
  foreach skew [dict get $skews all] {
    dict incr bins [expr {int(floor($skew / $bin_size))}]
  }
  set low [tcl::mathfunc::min {*}[dict keys $bins]]
  set high [tcl::mathfunc::max {*}[dict keys $bins]]
  puts "skew in $bin_size ps bins:"
  for {set bin $low} {$bin <= $high} {incr bin} {
    set count [expr {[dict exists $bins $bin] ? [dict get $bins $bin] : 0}]
    puts [format "  %+4d to %+4d ps: %d" [expr {$bin * $bin_size}] [expr {($bin + 1) * $bin_size}] $count]
  }

  puts "worst links, launch and capture with their clock gates, and the hold slack at the capture's SI:"
  foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 9] {
    lassign $row skew chain clock launch capture
    puts [format "  %+.1f ps chain %d: %s (%s) to %s (%s), hold %.1f ps" $skew $chain \
      $launch [lindex [dict get $sinks $clock "$launch/CLK"] 4] $capture [lindex [dict get $sinks $clock "$capture/CLK"] 4] \
      [get_property [get_pins "$capture/SI"] slack_min]]
  }

  # Worst hold into an SI pin behind a flop
  set captures [get_pins [lmap link $links {format %s/SI [lindex $link 3]}]]
  set worst ""
  foreach path [find_timing_paths -to $captures -path_delay min -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  if {$worst eq ""} {
    error "clock tree: no hold path into the SI pins of the chains"
  }
  set start [get_full_name [get_property $worst startpoint]]
  set end [get_full_name [get_property $worst endpoint]]
  set launch_cell [regsub {/[^/]+$} $start ""]
  set capture_cell [regsub {/[^/]+$} $end ""]
  set link_skew "no link"
  foreach row $rows {
    lassign $row skew chain clock launch capture
    if {[string map {\\ ""} $launch] eq $launch_cell && [string map {\\ ""} $capture] eq $capture_cell} {
      set link_skew [format "link skew %+.1f ps" $skew]
    }
  }
  set hold [format "%.1f ps, %s to %s, %s" [get_property $worst slack] $start $end $link_skew]
  puts "worst shift hold: $hold"
  note "shift hold: $hold"
}

puts ""
puts [format "setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
puts ""
puts [join $verdicts "\n"]
