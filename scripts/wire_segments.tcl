# Wire segments of a net's routing, vias left out, as {layer xMin yMin xMax yMax length}
proc wire_segments {net} {
  set segments {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $segments
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        lappend segments [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] \
          [$shape getLength]]
      }
    }
  }
  return $segments
}
