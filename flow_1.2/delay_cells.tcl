# The platform's dont-use list with the delay cells taken out, for the
# repairs that read it from the flow's variable
# Its pattern *xp* bars the HB delay cells with the small cells. A hold miss
# of 30 ps at FF took two or three BUFx2 in release 1.1, where one HB4xp67
# gives 34 ps.
set names {}
foreach pattern $::env(DONT_USE_CELLS) {
  foreach cell [get_lib_cells -quiet */$pattern] {
    set name [get_property $cell name]
    if {![string match HB* $name]} {
      lappend names $name
    }
  }
}
if {![llength $names]} {
  error "delay cells: the dont-use list $::env(DONT_USE_CELLS) matches no cell"
}
set ::env(DONT_USE_CELLS) [lsort -unique $names]
