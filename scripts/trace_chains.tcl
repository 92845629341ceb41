# Scan chains of a qpx_engine layout traced through the netlist into the chain tables

foreach name {TRACE_LEFS TRACE_DEF TRACE_CHAINS TRACE_ORDER TRACE_COUNT} {
  if {![info exists env($name)] || $env($name) eq ""} {
    error "trace chains: $name is not set"
  }
}
set count $env(TRACE_COUNT)
if {![string is integer -strict $count] || $count < 1} {
  error "trace chains: TRACE_COUNT is $count, not a chain count"
}

# A failed trace must leave no table behind for the steps that read it
file delete -- $env(TRACE_CHAINS) $env(TRACE_ORDER)

foreach lef $env(TRACE_LEFS) {
  read_lef $lef
}
read_def $env(TRACE_DEF)
set block [ord::get_db_block]

# Netlist walks
proc master_of {inst} {
  [$inst getMaster] getName
}

proc is_flop {inst} {
  string match SDFH* [master_of $inst]
}

# The one driver of a net, as {port NAME} or {pin ITERM}
proc driver {net} {
  set pins [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  set ports [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "INPUT" ? [$bterm getName] : [continue]}}]
  if {[llength $pins] + [llength $ports] != 1} {
    error "trace chains: net [$net getName] has [llength $pins] cell and [llength $ports] port drivers"
  }
  if {[llength $ports]} {
    return [list port [lindex $ports 0]]
  }
  return [list pin [lindex $pins 0]]
}

proc input_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "trace chains: [$inst getName] has no net on $pin"
  }
  return [$iterm getNet]
}

# Source of a shift net, back through buffers and inverters to a flop's QN
# or an input port, as {port|flop NAME INVERTERS}. The gate in front of a
# scan output is passed through its A pin.
proc scan_source {net {gate ""}} {
  set inverters 0
  for {set step 0} {$step < 1000} {incr step} {
    lassign [driver $net] kind object
    if {$kind eq "port"} {
      return [list port $object $inverters]
    }
    set inst [$object getInst]
    set master [master_of $inst]
    if {[is_flop $inst] && [[$object getMTerm] getName] eq "QN"} {
      return [list flop $inst $inverters]
    }
    if {[regexp {^(INV|CKINV)} $master]} {
      incr inverters
    } elseif {![regexp {^(BUF|HB)} $master] && [$inst getName] ne $gate} {
      error "trace chains: shift net [$net getName] is driven by [$inst getName] ($master)"
    }
    set net [input_net $inst A]
  }
  error "trace chains: shift path through net [$net getName] runs in a loop"
}

proc tie_low {net} {
  lassign [driver $net] kind object
  expr {$kind eq "pin" && [string match TIELO* [master_of [$object getInst]]]}
}

# Clock port of a clock net, back through buffers, inverters and clock gates
proc clock_port {net} {
  global clock_of
  set path {}
  while {![info exists clock_of($net)]} {
    if {[llength $path] > 1000} {
      error "trace chains: clock path through net [$net getName] runs in a loop"
    }
    lappend path $net
    lassign [driver $net] kind object
    if {$kind eq "port"} {
      set clock_of($net) $object
      break
    }
    set inst [$object getInst]
    set master [master_of $inst]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [input_net $inst A]
    } elseif {[string match ICG* $master] && [[$object getMTerm] getName] eq "GCLK"} {
      set net [input_net $inst CLK]
    } else {
      error "trace chains: clock net [$net getName] is driven by [$inst getName] ($master)"
    }
  }
  foreach visited $path {
    set clock_of($visited) $clock_of($net)
  }
  return $clock_of($net)
}

# Scan ports
for {set chain 0} {$chain < $count} {incr chain} {
  foreach {port direction} [list "scan_in\[$chain\]" INPUT "scan_out\[$chain\]" OUTPUT] {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      error "trace chains: port $port is missing"
    }
    if {[$bterm getIoType] ne $direction || [$bterm getNet] eq "NULL"} {
      error "trace chains: port $port is not a connected [string tolower $direction]"
    }
  }
}
set ports [lmap bterm [$block getBTerms] {
  expr {[regexp {^scan_(in|out)\[\d+\]$} [$bterm getName]] ? [$bterm getName] : [continue]}
}]
if {[llength $ports] != 2 * $count} {
  error "trace chains: the block has [llength $ports] scan ports, not the [expr {2 * $count}] of $count chains"
}

# Links
# Every scan flop is traced back from its SI to the flop or port before it.
# A flop whose SI sits on a tie-low net is a spare and stays out of the chains.
set following [dict create]
set preceding [dict create]
set scan_flops {}
set spares 0
foreach inst [$block getInsts] {
  if {![is_flop $inst]} {
    continue
  }
  set net [input_net $inst SI]
  if {[tie_low $net]} {
    incr spares
    continue
  }
  lappend scan_flops $inst
  lassign [scan_source $net] kind source inverters
  set key [expr {$kind eq "port" ? $source : [$source getName]}]
  if {$kind eq "flop" && [tie_low [input_net $source SI]]} {
    error "trace chains: the SI of [$inst getName] is fed by the spare flop $key"
  }
  if {[dict exists $following $key]} {
    error "trace chains: $key feeds the SI of both [[lindex [dict get $following $key] 0] getName] and [$inst getName]"
  }
  dict set following $key [list $inst $inverters]
  dict set preceding [$inst getName] $key
}

# Chains
# A chain runs from its scan input along the links and must end on the flop
# that its scan output is traced back to. Every flop inverts, since it gives
# only QN, and so does every inverter on the way.
set chains {}
set chained [dict create]
for {set chain 0} {$chain < $count} {incr chain} {
  set key "scan_in\[$chain\]"
  set flops {}
  set parity 0
  while {[dict exists $following $key]} {
    lassign [dict get $following $key] inst inverters
    set key [$inst getName]
    dict set chained $key $chain
    lappend flops $inst
    set parity [expr {$parity + $inverters + 1}]
  }
  if {![llength $flops]} {
    error "trace chains: scan_in\[$chain\] reaches no flop"
  }

  set port "scan_out\[$chain\]"
  lassign [scan_source [[$block findBTerm $port] getNet] scan_out_gate_$chain] kind source inverters
  set end [expr {$kind eq "port" ? $source : [$source getName]}]
  if {$end ne $key} {
    error "trace chains: chain $chain ends at $key after [llength $flops] flops, but $port is driven from $end"
  }
  set parity [expr {($parity + $inverters) % 2}]

  set clocks [lsort -unique [lmap inst $flops {clock_port [input_net $inst CLK]}]]
  if {[llength $clocks] != 1} {
    error "trace chains: chain $chain has flops on the clocks $clocks"
  }
  if {$clocks ni {clk_core clk_reg}} {
    error "trace chains: chain $chain is clocked from $clocks, not from clk_core or clk_reg"
  }
  lappend chains [list $chain $clocks $parity $flops]
}

# Flops left out
# An unchained flop is traced back to where its shift path starts, which
# also finds a closed loop of flops.
foreach inst $scan_flops {
  set name [$inst getName]
  if {[dict exists $chained $name]} {
    continue
  }
  set seen [dict create]
  while {[dict exists $preceding $name] && ![dict exists $seen $name]} {
    dict set seen $name 1
    set name [dict get $preceding $name]
  }
  if {[dict exists $seen $name]} {
    error "trace chains: [$inst getName] lies in a loop of [dict size $seen] flops"
  }
  error "trace chains: [$inst getName] lies in no chain, its shift path starts at $name"
}

# Tables
set file [open $env(TRACE_CHAINS) w]
puts $file [join {chain clock scan_in scan_out length inverting first last} \t]
foreach item $chains {
  lassign $item chain clock parity flops
  puts $file [join [list $chain $clock "scan_in\[$chain\]" "scan_out\[$chain\]" [llength $flops] $parity \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]] \t]
}
close $file
set file [open $env(TRACE_ORDER) w]
puts $file [join {chain position flop} \t]
foreach item $chains {
  lassign $item chain clock parity flops
  set position 0
  foreach inst $flops {
    puts $file [join [list $chain $position [$inst getName]] \t]
    incr position
  }
}
close $file

# Summary
foreach item $chains {
  lassign $item chain clock parity flops
  puts [format "chain %2d  %-8s %5d flops  %s" $chain $clock [llength $flops] \
    [expr {$parity ? "inverting" : "non-inverting"}]]
}
puts "flops chained: [dict size $chained], spare flops skipped: $spares"
puts "PASS trace_chains: $count chains, [dict size $chained] flops"
