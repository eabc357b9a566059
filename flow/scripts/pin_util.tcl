# Pins of a bus go on tracks of their layer at a fixed pitch, in bit order, so that the same bus on
# two blocks lines up across a channel.
set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set ::die_width [expr {[$die xMax] / double($::dbu)}]
set ::die_height [expr {[$die yMax] / double($::dbu)}]

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  return [lsort -dictionary -unique $names]
}

# west and east edges take M4 pins, whose tracks are 0.048 um apart from 0.012 um
proc place_side_pins {names side first_track track_step} {
  set x [expr {$side eq "west" ? 0.0 : $::die_width}]
  set track $first_track
  foreach name $names {
    place_pin -pin_name $name -layer M4 -location [list $x [expr {0.012 + 0.048 * $track}]] \
      -pin_size {0.24 0.024} -force_to_die_boundary
    incr track $track_step
  }
  return $track
}
