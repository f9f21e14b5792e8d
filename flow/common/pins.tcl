# Pin placement procedures

# bits of a bus, lowest first
proc bus_bits {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# the nearest track of a vertical layer to x (microns)
proc nearest_track {layer x} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set tracks [$grid getGridX]
  set target [expr {round($x * $dbu)}]
  set low 0
  set high [expr {[llength $tracks] - 1}]
  while {$high - $low > 1} {
    set middle [expr {($low + $high) / 2}]
    if {[lindex $tracks $middle] < $target} {
      set low $middle
    } else {
      set high $middle
    }
  }
  set best [lindex $tracks $low]
  if {abs([lindex $tracks $high] - $target) < abs($best - $target)} {
    set best [lindex $tracks $high]
  }
  return [expr {$best / double($dbu)}]
}

# spread ports evenly in the given order along a horizontal edge, west to east, each on a track
proc place_edge {ports layer y x_west x_east} {
  set step [expr {($x_east - $x_west) / [llength $ports]}]
  set index 0
  foreach port $ports {
    set x [nearest_track $layer [expr {$x_west + ($index + 0.5) * $step}]]
    place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
    incr index
  }
  check_order $ports
  puts "pins: [llength $ports] on $layer at y = $y"
}

# stop if the pins of an edge are not in the given order, west to east
proc check_order {ports} {
  set block [ord::get_db_block]
  set previous ""
  foreach port $ports {
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set x [$box xMin]
    if {$previous ne "" && $x <= $previous} {
      error "pins: $port is out of order"
    }
    set previous $x
  }
}

# place the given ports at given x positions along a horizontal edge, each on a track
proc place_at {ports positions layer y} {
  foreach port $ports x $positions {
    place_pin -pin_name $port -layer $layer -location [list [nearest_track $layer $x] $y] -force_to_die_boundary
  }
  puts "pins: [llength $ports] on $layer at y = $y"
}

# stop if a port of the design has no place
proc check_all_pins_placed {} {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing] > 0} {
    error "pins: [llength $missing] ports have no place, first [lrange $missing 0 9]"
  }
}
