# Floorplan of release 1.5 in release 1.4's outline

# The floorplan of release 1.0 sizes the outline from the netlist's area at
# 53% utilization. This grade takes release 1.4's die and core instead, so
# that its pins and abstract stay those of release 1.4. Only the outline
# changes: the memories, keep-outs and channel mouths follow the core as
# before.
set qpx_die {0 0 185.652 217.08}
set qpx_core {1.08 1.08 184.572 216.0}

rename initialize_floorplan qpx_initialize_floorplan
proc initialize_floorplan {args} {
  set site [lindex $args [expr {[lsearch -exact $args -site] + 1}]]
  qpx_initialize_floorplan -die_area $::qpx_die -core_area $::qpx_core -site $site
}

source [file join [file dirname [file normalize [info script]]] .. flow floorplan.tcl]

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set outline [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
foreach value $outline expected $qpx_die {
  if {abs($value - $expected) > 1e-6} {
    error "floorplan: die $outline differs from release 1.4's $qpx_die"
  }
}
puts "floorplan: release 1.4 outline $outline"
