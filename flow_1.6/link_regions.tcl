# Link regions of release 1.6, ahead of global placement

source [file join [file dirname [file normalize [info script]]] .. flow link_regions.tcl]
source [file join [file dirname [file normalize [info script]]] .. scripts port_flops.tcl]

# Port flops
# The first and last flops of each link stay within 10 um of its die edge
# (design review, T5). The link regions are 14 um wide, and release 1.5
# left the Ethernet queue's ring count 13 to 15 um in. Every flop of a link
# region that an input port reaches or that drives an output port moves
# into a strip of its own, 8 um from the core edge.
set strip [expr {round(8.0 * $dbu)}]
set die [$block getDieArea]
set moved 0
foreach region [$block getRegions] {
  if {![regexp {^link_(west|east)_([01])$} [$region getName] -> side slice]} {
    continue
  }
  set group [lindex [$region getGroups] 0]
  set box [lindex [$region getBoundaries] 0]
  set members [dict create]
  foreach inst [$group getInsts] {
    dict set members [string map {\\ {}} [$inst getName]] $inst
  }

  set pattern [expr {$side eq "west" ? "ib_*x${slice}_*" : "eth_*x${slice}_*"}]
  set flops [port_flops $pattern]
  if {![llength $flops]} {
    error "link regions: no port flops for [$region getName]"
  }

  set name "[$region getName]_ports"
  set ports_region [odb::dbRegion_create $block $name]
  $ports_region setRegionType INCLUSIVE
  if {$side eq "west"} {
    odb::dbBox_create $ports_region [$box xMin] [$box yMin] [expr {[$box xMin] + $strip}] [$box yMax]
  } else {
    odb::dbBox_create $ports_region [expr {[$box xMax] - $strip}] [$box yMin] [$box xMax] [$box yMax]
  }
  set ports_group [odb::dbGroup_create $ports_region $name]
  set area 0.0
  set outside {}
  foreach flop $flops {
    if {![dict exists $members $flop]} {
      lappend outside $flop
      continue
    }
    set inst [dict get $members $flop]
    $group removeInst $inst
    $ports_group addInst $inst
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  if {[llength $outside]} {
    error "link regions: port flops of $name outside its link region: [lrange $outside 0 9]"
  }
  set strip_area [expr {double($strip) * ([$box yMax] - [$box yMin])}]
  incr moved [llength $flops]
  puts [format "link regions: %s %d port flops, %.0f um2 of flops in %.0f um2 (%.0f%%)" $name [llength $flops] \
    [expr {$area / $dbu / $dbu}] [expr {$strip_area / $dbu / $dbu}] [expr {100.0 * $area / $strip_area}]]
}
if {$moved == 0} {
  error "link regions: no port flop moved"
}
