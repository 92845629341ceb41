# Idle power of qpx_engine as a share of full load, and the flops behind a clock gate

package require json

source [file join [file dirname [info script]] power_design.tcl]

# Power of one window, in W, by group
proc window_power {window saif} {
  read_window $window $saif
  set report [file join $::env(POWER_WORK) power_$window.json]
  report_power -digits 6 -format json > $report
  set handle [open $report]
  set groups [json::json2dict [read $handle]]
  close $handle
  return $groups
}

set groups(full) [window_power full $env(POWER_FULL_SAIF)]
set groups(idle) [window_power idle $env(POWER_IDLE_SAIF)]

# Power by group
puts ""
puts [format "%-14s %12s %12s %8s" group full_mw idle_mw idle_pct]
set standard(full) 0.0
set standard(idle) 0.0
foreach group {Sequential Combinational Clock Macro Pad Total} {
  foreach window {full idle} {
    if {![dict exists $groups($window) $group total]} {
      error "no $group power in the $window window"
    }
    set power($window) [expr {1e3 * [dict get $groups($window) $group total]}]
    if {$group in {Sequential Combinational Clock}} {
      set standard($window) [expr {$standard($window) + $power($window)}]
    }
  }
  puts [format "%-14s %12.3f %12.3f %8.1f" $group $power(full) $power(idle) \
    [expr {$power(full) > 0 ? 100.0 * $power(idle) / $power(full) : 0.0}]]
}
if {$standard(full) <= 0.0} {
  error "no standard-cell power at full load"
}
set idle_share [expr {100.0 * $standard(idle) / $standard(full)}]
puts [format "%-14s %12.3f %12.3f %8.1f" "standard cells" $standard(full) $standard(idle) $idle_share]
puts ""

# Clock gating
# A flop counts as gated when a gate with a live enable lies on its clock
# path. The always-enabled port gates, whose enable is a tie cell, do not.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc tied_high {net} {
  set driver [driver_of $net]
  return [expr {$driver ne "NULL" && [string match TIEHI* [[[$driver getInst] getMaster] getName]]}]
}

proc behind_live_gate {net} {
  for {set depth 0} {$depth < 100} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      if {![tied_high [[$inst findITerm ENA] getNet]]} {
        return 1
      }
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return 0
    }
  }
  error "clock path of net [$net getName] is deeper than 100 cells"
}

# Spares
# A spare flop or clock gate has its clock pin on a tie-low cell, so it
# never toggles. It is counted apart, and the gated share is that of the
# block's own flops.
proc tied_low {net} {
  if {$net eq "NULL"} {
    return 0
  }
  set driver [driver_of $net]
  return [expr {$driver ne "NULL" && [string match TIELO* [[[$driver getInst] getMaster] getName]]}]
}

set flops 0
set gated 0
set gates 0
set spare_flops 0
set spare_gates 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(SDF|DFF|ICG)} $master]} {
    continue
  }
  set spare [tied_low [[$inst findITerm CLK] getNet]]
  if {[string match ICG* $master]} {
    incr [expr {$spare ? "spare_gates" : "gates"}]
    continue
  }
  if {$spare} {
    incr spare_flops
    continue
  }
  incr flops
  incr gated [behind_live_gate [[$inst findITerm CLK] getNet]]
}
puts "spare flops $spare_flops, spare clock gates $spare_gates (clock pin tied low, counted apart)"
if {$flops == 0} {
  error "no flops in $env(POWER_NETLIST)"
}
set gated_share [expr {100.0 * $gated / $flops}]
puts [format "clock gates %d, flops %d, behind a live gate %d (%.1f %%)" $gates $flops $gated $gated_share]
puts ""

set failed 0
set verdict [expr {$idle_share <= $env(POWER_IDLE_MAX_PCT) ? "PASS" : "FAIL"}]
puts [format "%s idle_power %.1f %% of full load (standard cells, %.3f of %.3f mW), limit %g %%" \
  $verdict $idle_share $standard(idle) $standard(full) $env(POWER_IDLE_MAX_PCT)]
incr failed [expr {$verdict ne "PASS"}]
set verdict [expr {$gated_share >= $env(POWER_GATED_MIN_PCT) ? "PASS" : "FAIL"}]
puts [format "%s gated_flops %.1f %% of %d flops, at least %g %%" $verdict $gated_share $flops $env(POWER_GATED_MIN_PCT)]
incr failed [expr {$verdict ne "PASS"}]
if {$failed > 0} {
  exit 1
}
