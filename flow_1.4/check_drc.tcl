# The router's rule check over the corner of the final layout that the fix changed

read_db $::env(CHECK_DB)
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

# Box of the new shapes, with a margin for the rules that reach across it
set handle [open $::env(CHECK_SHAPES)]
set box {}
foreach line [split [string trim [read $handle]] "\n"] {
  lassign $line layer left bottom right top
  if {$box eq ""} {
    set box [list $left $bottom $right $top]
  }
  lassign $box box_left box_bottom box_right box_top
  set box [list [expr {min($left, $box_left)}] [expr {min($bottom, $box_bottom)}] \
    [expr {max($right, $box_right)}] [expr {max($top, $box_top)}]]
}
close $handle
if {$box eq ""} {
  error "check_drc: $::env(CHECK_SHAPES) lists no shape"
}
set margin [expr {round($::env(CHECK_MARGIN_UM) * $dbu)}]
lassign $box left bottom right top
set box [list [expr {$left - $margin}] [expr {$bottom - $margin}] [expr {$right + $margin}] [expr {$top + $margin}]]

drt::check_drc -box $box -output_file $::env(CHECK_REPORT)
set handle [open $::env(CHECK_REPORT)]
set count [regexp -all -line {^violation type} [read $handle]]
close $handle
set where [join [lmap value $box {format %.3f [expr {double($value) / $dbu}]}] " "]
if {$count > 0} {
  error "check_drc: $count violations in the box $where um, see $::env(CHECK_REPORT)"
}
puts "PASS check_drc: 0 violations in the box $where um"
