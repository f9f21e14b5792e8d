# dac_backend M7 routing blockages

# find the M7 supply strap pairs
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m7 [[ord::get_db_tech] findLayer M7]
set strap_x {}
set strap_edges {}
foreach supply {VDD VSS} {
  foreach swire [[$block findNet $supply] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m7} {
        lappend strap_x [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend strap_edges [list [$box xMin] [$box xMax]]
      }
    }
  }
}
if {[llength $strap_x] < 2} {
  error "blockages: no M7 supply straps"
}
set strap_x [lsort -integer $strap_x]
set pair_centre [expr {([lindex $strap_x 0] + [lindex $strap_x 1]) / 2}]

# keep a third of the M7 tracks free for the chip's routes over the block
# A stripe of about a third of every 10.8 um, midway between two strap pairs, runs over the whole die.
# The die is no whole number of pitches, so the stripes that fit are widened to whole M7 tracks until
# together they cover a third of its width.
set pitch [expr {round(10.8 * $dbu)}]
set width [expr {round(3.6 * $dbu)}]
set die [$block getDieArea]
set die_width [expr {[$die xMax] - [$die xMin]}]
set tracks [[$block findTrackGrid $m7] getGridX]
set track [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
proc first_stripe {centre pitch width lowest} {
  set x [expr {$centre + $pitch / 2 - $width / 2}]
  while {$x - $pitch >= $lowest} {
    incr x -$pitch
  }
  return $x
}
set x [first_stripe $pair_centre $pitch $width [$die xMin]]
set count [expr {($die_width - ($x - [$die xMin]) - $width) / $pitch + 1}]
set width [expr {int(ceil($die_width / 3.0 / $count / $track)) * $track}]
set x [first_stripe $pair_centre $pitch $width [$die xMin]]
if {$x + ($count - 1) * $pitch + $width > [$die xMax]} {
  error "blockages: $count stripes of [expr {$width / double($dbu)}] um do not fit the die"
}
set first $x
set stripes 0
# A stripe that meets a strap off the pattern, such as one that the grid adds in a channel between
# partitions, moves aside by the overlap and the M7 spacing, so that no supply metal stands in it.
set spacing [$m7 getSpacing]
for {} {$x + $width <= [$die xMax]} {incr x $pitch} {
  set left $x
  foreach edges $strap_edges {
    lassign $edges strap_left strap_right
    if {$strap_right + $spacing > $left && $strap_left - $spacing < $left + $width} {
      if {($strap_left + $strap_right) / 2 > $left + $width / 2} {
        set left [expr {$strap_left - $spacing - $width}]
      } else {
        set left [expr {$strap_right + $spacing}]
      }
      puts "blockages: the stripe at x = [expr {$x / double($dbu)}] um moves to [expr {$left / double($dbu)}] um, clear of a strap"
    }
  }
  odb::dbObstruction_create $block $m7 $left [$die yMin] [expr {$left + $width}] [$die yMax]
  incr stripes
}
puts "blockages: $stripes M7 stripes of [expr {$width / double($dbu)}] um from x = [expr {$first / double($dbu)}] um"
