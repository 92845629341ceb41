# Derates of the grade, set from the generated grade file that $grade_file names

source $grade_file
set_timing_derate -late -cell_delay $grade_cell_late
set_timing_derate -early -cell_delay $grade_cell_early
set_timing_derate -late -net_delay $grade_net_late
set_timing_derate -early -net_delay $grade_net_early
foreach cell $grade_typical_only_cells {
  set_timing_derate -late -cell_delay $grade_typical_only_late [get_lib_cells */$cell]
  set_timing_derate -early -cell_delay $grade_typical_only_early [get_lib_cells */$cell]
}
