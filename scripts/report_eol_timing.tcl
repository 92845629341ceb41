# End-of-life timing of the routed qpx_engine in one mode at one corner

foreach library $env(EOL_LIBS) {
  read_liberty $library
}
read_verilog $env(EOL_NETLIST)
link_design qpx_engine

# The port budgets follow the built tree, and the SDC's set_load comes after
# the first parasitics, so they are read again behind the constraints.
set ::clock_tree_built 1
read_spef $env(EOL_SPEF)
read_sdc $env(EOL_SDC)
set_propagated_clock [all_clocks]
read_spef $env(EOL_SPEF)

puts "End-of-life timing, mode $env(EOL_MODE), corner $env(EOL_CORNER)"
puts "netlist $env(EOL_NETLIST)"
puts "parasitics $env(EOL_SPEF)"
puts ""

set failed 0
proc verdict {passed text} {
  global failed
  if {!$passed} {
    incr failed
  }
  puts "[expr {$passed ? "PASS" : "FAIL"}] $text"
}

# Parts of the grade
# The timer holds one factor per derate, so the aging and OCV shares come
# from the grade's generator, and its written factors must add up to them.
set handle [open $env(EOL_GRADE_SCRIPT)]
set generator [read $handle]
close $handle
foreach name {AGING_PCT OCV_PCT TYPICAL_ONLY_OCV_PCT} {
  if {![regexp -line "^$name = (\[0-9.\]+)\$" $generator -> value]} {
    error "no $name in $env(EOL_GRADE_SCRIPT)"
  }
  set percent($name) $value
}
source $env(EOL_GRADE)
set aging $percent(AGING_PCT)
set wanted [list \
  [list cell late "every cell" $percent(OCV_PCT) $aging $grade_cell_late] \
  [list cell early "every cell" $percent(OCV_PCT) $aging $grade_cell_early] \
  [list net late "every net" $percent(OCV_PCT) 0 $grade_net_late] \
  [list net early "every net" $percent(OCV_PCT) 0 $grade_net_early]]
foreach cell $grade_typical_only_cells {
  lappend wanted [list cell late "lib cell $cell" $percent(TYPICAL_ONLY_OCV_PCT) $aging $grade_typical_only_late]
  lappend wanted [list cell early "lib cell $cell" $percent(TYPICAL_ONLY_OCV_PCT) $aging $grade_typical_only_early]
}

# Derates as the timer holds them
set written [file join $env(EOL_WORK) derates_$env(EOL_MODE)_$env(EOL_CORNER).sdc]
write_sdc $written
set handle [open $written]
set derates {}
foreach line [split [read $handle] "\n"] {
  if {![string match "set_timing_derate *" $line]} {
    continue
  }
  # One line without -cell_delay or -net_delay stands for both
  if {![regexp {^set_timing_derate (?:-(cell|net)_delay )?-(early|late) ([0-9.]+)(?: \[get_lib_cells \{?([^\]\}]+)\}?\])?$} \
        $line -> kind edge factor cells]} {
    verdict 0 "derate not understood: $line"
    continue
  }
  foreach kind [expr {$kind eq "" ? {cell net} : $kind}] {
    set object [expr {$cells eq "" ? "every $kind" : "lib cell [lindex [split $cells /] end]"}]
    lappend derates [list $kind $edge $factor $object]
  }
}
close $handle

puts "Derates: the timer's factor, and the grade's OCV and aging shares that it must hold"
puts [format "%-6s %-5s %-6s %-26s %8s %6s %6s" verdict kind edge object timer ocv% aging%]
set matched {}
foreach want $wanted {
  lassign $want kind edge object ocv aging_share factor
  set sign [expr {$edge eq "late" ? 1 : -1}]
  set expected [expr {1 + $sign * ($ocv + $aging_share) / 100.0}]
  set held ""
  foreach derate $derates {
    if {[lrange $derate 0 1] eq [list $kind $edge] && [lindex $derate 3] eq $object} {
      set held [lindex $derate 2]
      lappend matched $derate
    }
  }
  set passed [expr {$held ne "" && abs($held - $expected) < 1e-4 && abs($factor - $expected) < 1e-4}]
  if {!$passed} {
    incr failed
  }
  puts [format "%-6s %-5s %-6s %-26s %8s %6.1f %6.1f" [expr {$passed ? "PASS" : "FAIL"}] $kind $edge $object \
    [expr {$held eq "" ? "none" : $held}] $ocv $aging_share]
}
foreach derate $derates {
  if {$derate ni $matched} {
    lassign $derate kind edge factor object
    verdict 0 "derate outside the grade: $kind $edge $factor on $object"
  }
}
puts "Aging is $aging% on every cell delay, late and early, and on the memory's typical-only view.\
 Net delays carry OCV alone."
puts ""

# Every register must be reached by a clock, or its paths go untimed
set registers [llength [all_registers -edge_triggered]]
set reached [dict create]
foreach clock [all_clocks] {
  foreach register [all_registers -edge_triggered -clock $clock] {
    dict set reached [get_full_name $register] 1
  }
}
set clocked [dict size $reached]

# A spare flop's clock pin sits on a tie-low cell until a fix clocks it, so
# it is counted apart, and only there.
set spares 0
foreach register [all_registers -edge_triggered] {
  set name [get_full_name $register]
  if {[dict exists $reached $name]} {
    continue
  }
  set clock_pin [get_pins -quiet $name/CLK]
  if {$clock_pin eq ""} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $clock_pin]] {
    if {[get_property $pin direction] eq "output"
        && [string match TIELO* [get_property [get_cells -of_objects $pin] ref_name]]} {
      incr spares
    }
  }
}
verdict [expr {$clocked + $spares >= $registers}] \
  "clocked registers: $clocked of $registers, and $spares spare flops with the clock pin tied low"
puts ""

# Clock insertion delay
# Rising-edge arrival at the clock pins, derates included, early and late.
# Clock gates are stages of the tree, not sinks.
puts "Clock insertion delay in ps, early minimum, mean of early and late, late maximum"
puts [format "%-10s %-10s %6s %8s %8s %8s" clock sinks pins early mean late]
set memories {}
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_memory] || [get_property $inst is_macro]} {
    lappend memories $inst
  }
}
foreach clock [all_clocks] {
  set groups [dict create registers {} memories {}]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [$pin instance]
    if {![get_property $inst is_clock_gate] && ![get_property $inst is_memory] && ![get_property $inst is_macro]} {
      dict lappend groups registers $pin
    }
  }
  foreach inst $memories {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {[get_property $pin is_clock] && [get_name $clock] in [lmap item [get_property $pin clocks] {get_name $item}]} {
        dict lappend groups memories $pin
      }
    }
  }
  dict for {group pins} $groups {
    if {[llength $pins] == 0} {
      continue
    }
    set early 1e30
    set late -1e30
    set sum 0.0
    foreach pin $pins {
      set pin_early [get_property $pin arrival_min_rise]
      set pin_late [get_property $pin arrival_max_rise]
      set early [expr {min($early, $pin_early)}]
      set late [expr {max($late, $pin_late)}]
      set sum [expr {$sum + ($pin_early + $pin_late) / 2.0}]
    }
    puts [format "%-10s %-10s %6d %8.1f %8.1f %8.1f" [get_name $clock] $group [llength $pins] $early \
      [expr {$sum / [llength $pins]}] $late]
  }
}
puts ""

# Slack
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
set setup_ends [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
set hold_ends [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
verdict [expr {$setup_wns >= 0}] [format "setup: wns %.1f ps, tns %.1f ps, %d failing endpoints" $setup_wns $setup_tns \
  $setup_ends]
verdict [expr {$hold_wns >= 0}] [format "hold: wns %.1f ps, tns %.1f ps, %d failing endpoints" $hold_wns $hold_tns \
  $hold_ends]
puts ""

# Transition against the grade's limits
# Every pin and port is read, not only those that the SDC's limits reach.
set worst [dict create data {0 none} clock {0 none}]
set over [dict create data 0 clock 0]
set limit [dict create data $grade_max_transition_data clock $grade_max_transition_clock]
foreach pin [concat [get_pins -hierarchical *] [get_ports *]] {
  set kind [expr {[get_property $pin is_clock] ? "clock" : "data"}]
  set slew [get_property $pin slew_max]
  if {$slew > [lindex [dict get $worst $kind] 0]} {
    dict set worst $kind [list $slew [get_full_name $pin]]
  }
  if {$slew > [dict get $limit $kind]} {
    dict incr over $kind
  }
}
foreach kind {data clock} {
  lassign [dict get $worst $kind] slew name
  verdict [expr {[dict get $over $kind] == 0}] [format "%s transition: worst %.1f ps at %s, limit %g ps, %d pins over" \
    $kind $slew $name [dict get $limit $kind] [dict get $over $kind]]
}
puts ""

# Worst paths
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {slew cap} -digits 1
report_checks -path_delay min -fields {slew cap} -digits 1
report_check_types -max_slew -max_count 5

# The same design without the grade's derates shows what they cost
unset_timing_derate
puts [format "without derates: setup wns %.1f ps, hold wns %.1f ps" [worst_slack -max] [worst_slack -min]]

set summary [format "mode %s corner %s: setup wns %.1f tns %.1f, hold wns %.1f tns %.1f (ps)" \
  $env(EOL_MODE) $env(EOL_CORNER) $setup_wns $setup_tns $hold_wns $hold_tns]
if {$failed > 0} {
  puts "FAIL eol_timing $summary, $failed checks failed"
  exit 1
}
puts "PASS eol_timing $summary"
