# Timing view of the routed qpx_engine at one corner, or its constraints as the timer reads them

foreach library $env(VIEW_LIBS) {
  read_liberty $library
}
read_verilog $env(VIEW_NETLIST)
link_design qpx_engine

set ::clock_tree_built 1
read_spef $env(VIEW_SPEF)
read_sdc $env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $env(VIEW_SPEF)

if {[info exists env(VIEW_WRITTEN_SDC)]} {
  write_sdc $env(VIEW_WRITTEN_SDC)
  set output $env(VIEW_WRITTEN_SDC)
  set wanted {
    {^create_clock } {^set_input_delay } {^set_output_delay } {^set_timing_derate } {^set_case_analysis }
    {^set_max_delay }
  }
} else {
  # A driver held on a port would be counted into the view's arcs, and the
  # chip's own cell drives each pin again, so the timer must hold none.
  set held [file join $env(VIEW_WORK) [file rootname [file tail $env(VIEW_LIBERTY)]].held.sdc]
  write_sdc $held
  set handle [open $held]
  set drivers [regexp -all -line {^set_driving_cell } [read $handle]]
  close $handle
  if {$drivers > 0} {
    puts "FAIL view $env(VIEW_LIBERTY): the timer holds $drivers set_driving_cell lines ($held)"
    exit 1
  }
  write_timing_model -library_name $env(VIEW_LIBRARY) -cell_name qpx_engine $env(VIEW_LIBERTY)
  set output $env(VIEW_LIBERTY)
  set wanted [list "^library \\($env(VIEW_LIBRARY)\\)" {cell\s*\("?qpx_engine"?\)} {pin\s*\("?clk_core"?\)} \
    {timing_type : setup_rising} {timing_type : hold_rising} {timing_type : rising_edge}]
}

set handle [open $output]
set text [read $handle]
close $handle
set missing {}
foreach pattern $wanted {
  if {![regexp -line -- $pattern $text]} {
    lappend missing $pattern
  }
}
if {[llength $missing] > 0} {
  puts "FAIL view $output: nothing matches [join $missing {, }]"
  exit 1
}
puts "PASS view $output: [string length $text] bytes"
