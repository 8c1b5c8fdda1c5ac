# Pin rows along one edge

# Pins go in the order given, centred on centre, every pitch um on the layer's tracks.
proc place_pin_row {pins layer edge centre pitch} {
  set die [[ord::get_db_block] getDieArea]
  set right [microns [$die xMax]]
  set top [microns [$die yMax]]
  set track_pitch 0.048
  set track_offset 0.012
  set depth 0.192
  set start [expr {$centre - ([llength $pins] - 1) * $pitch / 2.0}]
  set index 0
  foreach pin $pins {
    set along [snap [expr {$start + $index * $pitch}] $track_pitch $track_offset]
    switch $edge {
      north {set location [list $along $top]; set size [list 0.024 $depth]}
      south {set location [list $along 0]; set size [list 0.024 $depth]}
      west {set location [list 0 $along]; set size [list $depth 0.024]}
      east {set location [list $right $along]; set size [list $depth 0.024]}
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

proc bus_bits {name first last} {
  set bits {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}
