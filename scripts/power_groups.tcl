# Power, cell count and area of qpx_engine by kind of cell, at full load and idle
#
# The same netlist, parasitics and simulated windows as the idle-power report,
# priced at the typical corner. Each instance falls in exactly one kind:
#
#   register      a flop (SDF*, DFF*)
#   clock_gate    an ICG
#   tree_buffer   a buffer or inverter that the clock-tree step inserted (clkbuf*, clkload*)
#   hold_buffer   a buffer or delay cell that hold repair inserted: its name starts with
#                 'hold', as the timer's hold repair names it, or its cell is a delay
#                 cell (HB*), whoever inserted it
#   port_buffer   a buffer that port buffering inserted (input*, output*)
#   repair_buffer any other buffer or inverter whose name is not the synthesized
#                 netlist's (rebuffer*, load_slew*, split*, wire*, max_cap*, max_length*, ...)
#   logic         every other cell with a function, as synthesized or resized
#   tap           tap cells, which hold no logic
#
# The memories are reported on a line of their own, outside the standard cells.
#
# A buffer that a repair gives some other name falls in repair_buffer, and a
# synthesized buffer in logic. The report lists the name prefixes of every
# buffer kind, so that no inserted buffer hides under a name of its own.
# REPORT_HOLD_BUFFER_MAX, when set, is the bar for the hold buffers.

source [file join [file dirname [info script]] power_design.tcl]

set kinds {register clock_gate tree_buffer hold_buffer port_buffer repair_buffer logic tap}

proc kind_of {name master} {
  if {[string match fakeram* $master]} { return macro }
  if {[regexp {^(SDF|DFF)} $master]} { return register }
  if {[string match ICG* $master]} { return clock_gate }
  if {[string match TAPCELL* $master]} { return tap }
  set leaf [lindex [split $name /] end]
  set buffer [regexp {^(BUF|INV|HB|CKINV)} $master]
  if {$buffer && [regexp {^(clkbuf|clkload)} $leaf]} { return tree_buffer }
  if {[string match HB* $master] || ($buffer && [string match hold* $leaf])} { return hold_buffer }
  if {$buffer && [regexp {^(input|output)[0-9]+$} $leaf]} { return port_buffer }
  if {$buffer && [regexp {^(rebuffer|load_slew|split|wire|max_cap|max_length|fanout|buffer|clone|gain)[0-9_]*} \
      $leaf]} { return repair_buffer }
  return logic
}

# Kind, area and name prefix of every instance
set corner [sta::cmd_scene]
foreach kind [concat $kinds macro] {
  set count($kind) 0
  set area($kind) 0.0
}
set instances {}
set buffer_prefixes [dict create]
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set cell [get_lib_cells -of_objects $inst]
  set master [get_property $cell name]
  set kind [kind_of $name $master]
  incr count($kind)
  set area($kind) [expr {$area($kind) + [get_property $cell area]}]
  lappend instances $inst $kind
  if {$kind in {tree_buffer hold_buffer port_buffer repair_buffer} ||
      ($kind eq "logic" && [regexp {^(BUF|INV|HB)} $master])} {
    set leaf [lindex [split $name /] end]
    if {![regexp {^([A-Za-z_]*?[A-Za-z])_?[0-9]} $leaf -> prefix]} {
      set prefix [expr {[regexp {^[_0-9]} $leaf] ? "(number)" : $leaf}]
    }
    dict incr buffer_prefixes [list $kind $prefix]
  }
}

# Power of each kind in one window, in mW: internal, switching, leakage
proc window_power {window saif} {
  global kinds instances corner
  read_window $window $saif
  foreach kind [concat $kinds macro] {
    set sum($kind) {0.0 0.0 0.0}
  }
  foreach {inst kind} $instances {
    set power [sta::instance_power $inst $corner]
    if {[llength $power] < 3} {
      error "no power for [get_full_name $inst]: $power"
    }
    set new {}
    foreach part [lrange $power 0 2] old $sum($kind) {
      lappend new [expr {$old + 1e3 * $part}]
    }
    set sum($kind) $new
  }
  return [array get sum]
}

array set full [window_power full $env(POWER_FULL_SAIF)]
array set idle [window_power idle $env(POWER_IDLE_SAIF)]

puts ""
puts "Power by kind of cell, typical corner, mW (internal, switching into the cell's output nets, leakage)"
puts [format "%-14s %7s %9s | %8s %8s %8s %8s | %8s %8s %8s %8s" kind cells area_um2 \
  full_int full_sw full_leak full idle_int idle_sw idle_leak idle]
set total_count 0
set total_area 0.0
foreach part {fi fs fl ii is il} { set total($part) 0.0 }
foreach kind $kinds {
  lassign $full($kind) fi fs fl
  lassign $idle($kind) ii is il
  puts [format "%-14s %7d %9.1f | %8.3f %8.3f %8.3f %8.3f | %8.3f %8.3f %8.3f %8.3f" $kind $count($kind) \
    $area($kind) $fi $fs $fl [expr {$fi + $fs + $fl}] $ii $is $il [expr {$ii + $is + $il}]]
  incr total_count $count($kind)
  set total_area [expr {$total_area + $area($kind)}]
  foreach part {fi fs fl ii is il} { set total($part) [expr {$total($part) + [set $part]}] }
}
puts [format "%-14s %7d %9.1f | %8.3f %8.3f %8.3f %8.3f | %8.3f %8.3f %8.3f %8.3f" "standard cells" \
  [expr {$total_count}] $total_area $total(fi) $total(fs) $total(fl) \
  [expr {$total(fi) + $total(fs) + $total(fl)}] $total(ii) $total(is) $total(il) \
  [expr {$total(ii) + $total(is) + $total(il)}]]
lassign $full(macro) fi fs fl
lassign $idle(macro) ii is il
puts [format "%-14s %7d %9.1f | %8.3f %8.3f %8.3f %8.3f | %8.3f %8.3f %8.3f %8.3f" "memories" $count(macro) \
  $area(macro) $fi $fs $fl [expr {$fi + $fs + $fl}] $ii $is $il [expr {$ii + $is + $il}]]
puts "(standard cells leave out the memories; tap cells carry area and leakage only)"
puts ""

puts "Buffers and inverters by kind and name prefix"
foreach key [lsort [dict keys $buffer_prefixes]] {
  lassign $key kind prefix
  puts [format "  %-14s %-16s %7d" $kind $prefix [dict get $buffer_prefixes $key]]
}
puts ""

if {[info exists env(REPORT_HOLD_BUFFER_MAX)] && $env(REPORT_HOLD_BUFFER_MAX) ne ""} {
  set verdict [expr {$count(hold_buffer) <= $env(REPORT_HOLD_BUFFER_MAX) ? "PASS" : "FAIL"}]
  puts [format "%s hold_buffers %d, at most %d" $verdict $count(hold_buffer) $env(REPORT_HOLD_BUFFER_MAX)]
  if {$verdict ne "PASS"} {
    exit 1
  }
} else {
  puts "PASS power_groups reported (no bar on the hold buffers)"
}
