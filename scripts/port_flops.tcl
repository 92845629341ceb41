# Port flops of a link: the instances that an input port reaches and those
# that drive an output port, for ports matching a pattern
proc port_flops {pattern} {
  set flops {}
  foreach port [get_ports $pattern -filter "direction == input"] {
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      lappend flops [get_full_name [get_property $pin instance]]
    }
  }
  foreach port [get_ports $pattern -filter "direction == output"] {
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
      if {![get_property $pin is_port]} {
        lappend flops [get_full_name [get_property $pin instance]]
      }
    }
  }
  return [lsort -unique $flops]
}
