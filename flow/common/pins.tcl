# Edge pin placement

# Place pins in the given order along one edge of the die, from position start
# (um along the edge) at the given pitch, each centred on a track of its layer.
proc place_edge_pins {names edge layer start pitch} {
  global asap7_pin_track
  lassign $asap7_pin_track($layer) offset track width length
  set die [[ord::get_db_block] getDieArea]
  set die_width [ord::dbu_to_microns [$die dx]]
  set die_height [ord::dbu_to_microns [$die dy]]
  set position $start
  foreach name $names {
    set along [expr {$offset + ceil(($position - $offset) / $track - 1e-6) * $track}]
    switch $edge {
      west { set location [list 0 $along]; set size [list $length $width] }
      east { set location [list $die_width $along]; set size [list $length $width] }
      south { set location [list $along 0]; set size [list $width $length] }
      north { set location [list $along $die_height]; set size [list $width $length] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$along + $pitch}]
  }
}

# Port names of a bus, least significant bit first.
proc bus_pins {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}
