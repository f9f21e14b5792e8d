# dac_backend M7 routing blockages

# keep a third of the M7 tracks free for the chip's routes over the block
# A 3.6 um stripe of every 10.8 um, midway between the M7 strap pairs, runs over the whole die.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x2 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMin] / double($dbu)}]
set die_y2 [expr {[$die yMax] / double($dbu)}]
set stripes 0
for {set x [expr {2.0 + 4.2}]} {$x + 3.6 <= $die_x2} {set x [expr {$x + 10.8}]} {
  create_obstruction -region [list $x $die_y1 [expr {$x + 3.6}] $die_y2] -layer M7
  incr stripes
}
puts "blockages: $stripes M7 stripes of 3.6 um"
