# The routed netlist with its parasitics and constraints, for the power reports

foreach lef $env(POWER_LEFS) {
  read_lef $lef
}
foreach library $env(POWER_LIBS) {
  read_liberty $library
}
read_verilog $env(POWER_NETLIST)
link_design qpx_engine

set ::clock_tree_built 1
read_spef $env(POWER_SPEF)

# A driver whose net the parasitics cover only in part is priced without its
# wire, as happens when a cell and a net share a name
sta::with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "unparsed parasitic annotation: $annotation"
}
if {$partial > 0} {
  error "$partial drivers have partial parasitics in $env(POWER_SPEF)"
}
read_sdc $env(POWER_SDC)
set_propagated_clock [all_clocks]

puts "netlist $env(POWER_NETLIST)"
puts "parasitics $env(POWER_SPEF)"
puts ""

# Activity of one window. Both windows annotate the same pins, so the second
# read replaces the first. Every pin must carry simulated activity, because
# the timer would otherwise fill in its default toggle rate.
proc read_window {window saif} {
  read_saif -scope $::env(POWER_SCOPE) $saif
  sta::with_output_to_variable annotation { report_activity_annotation }
  if {![regexp -line {^saif\s+(\d+)$} $annotation -> annotated] ||
      ![regexp -line {^unannotated\s+(\d+)$} $annotation -> unannotated]} {
    error "unparsed activity annotation: $annotation"
  }
  set share [expr {100.0 * $annotated / ($annotated + $unannotated)}]
  puts [format "%s window: activity on %d of %d pins (%.1f %%)" $window $annotated \
    [expr {$annotated + $unannotated}] $share]
  if {$share < $::env(POWER_MIN_ANNOTATED_PCT)} {
    error "$window window: only $share % of the pins have simulated activity"
  }
}
