# Netlist of the rehearsal layout, written as the flow writes the release's

foreach lef $::env(REHEARSAL_LEFS) {
  read_lef $lef
}
read_def $::env(REHEARSAL_DEF)
read_liberty $::env(REHEARSAL_MEMORY_LIB)

# Physical cells
# The release netlist holds no fill, tap or decap cells, and the memory's
# Liberty groups its buses.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(REHEARSAL_NETLIST)
