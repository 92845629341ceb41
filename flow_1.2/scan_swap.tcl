# Scan swap as in release 1.0, then the flops in RVT
source $::env(QPX_FROZEN_FLOW)/scan_swap.tcl

# Register Vt
# RVT flops cost the worst setup path of release 1.1 about 49 ps at SS and
# give 4 ps more hold at FF on every path, where the release had 98.6 ps of
# setup slack.
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(SDFHx\d)_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> cell]} {
    $inst swapMaster [$db findMaster ${cell}_ASAP7_75t_R]
    incr swapped
  }
}
puts "scan swap: $swapped flops made RVT"
