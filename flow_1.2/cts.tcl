# Payload gates, the clock tree set-up of release 1.0, then RVT leaf gates
source $::env(QPX_RELEASE_DIR)/payload_gates.tcl
source $::env(QPX_FROZEN_FLOW)/cts.tcl

# Leaf gates
# ICGx3 in RVT has the same footprint, 3.5% less clock-pin load and 3% less
# internal power than in LVT.
set swapped 0
foreach cell [get_cells * -filter "ref_name == ICGx3_ASAP7_75t_L"] {
  replace_cell $cell ICGx3_ASAP7_75t_R
  incr swapped
}
puts "clock tree: $swapped leaf gates made ICGx3_ASAP7_75t_R"
