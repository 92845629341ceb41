# Clock tree set-up of release 1.0, then RVT leaf gates as in release 1.2

# The payload gates of the ingress buffers are in the RTL now, so the layout
# hook of release 1.2 that made them is left out.
source $::env(QPX_FROZEN_FLOW)/cts.tcl

# Leaf gates
set swapped 0
foreach cell [get_cells * -filter "ref_name == ICGx3_ASAP7_75t_L"] {
  replace_cell $cell ICGx3_ASAP7_75t_R
  incr swapped
}
puts "clock tree: $swapped leaf gates made ICGx3_ASAP7_75t_R"
