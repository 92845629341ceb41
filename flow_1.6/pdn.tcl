# Power grid of release 1.6: release 1.0's grid, whose memory grid now
# covers the 256x256 macro. Its VDD and VSS rails cross it on M4 at the same
# pitch as the 256x128's, so the straps and connections stay.

rename define_pdn_grid qpx_define_pdn_grid
proc define_pdn_grid {args} {
  set index [lsearch -exact $args -cells]
  if {$index >= 0} {
    if {[lindex $args [expr {$index + 1}]] ne "fakeram_256x128"} {
      error "pdn: unexpected memory grid cells [lindex $args [expr {$index + 1}]]"
    }
    lset args [expr {$index + 1}] fakeram7_256x256
  }
  qpx_define_pdn_grid {*}$args
}

source [file join [file dirname [file normalize [info script]]] .. flow pdn.tcl]

rename define_pdn_grid {}
rename qpx_define_pdn_grid define_pdn_grid
