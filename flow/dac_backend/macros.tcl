# dac_backend macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x1 [expr {[$core xMin] / double($dbu)}]
set core_y1 [expr {[$core yMin] / double($dbu)}]
set core_x2 [expr {[$core xMax] / double($dbu)}]
set core_y2 [expr {[$core yMax] / double($dbu)}]

# partitions in a row, above a strip of rows along the south core edge
# Every DAC-side port gets a buffer of its own in the strip: eight rows, and the rows' halo below the
# partitions. Positions stay on a 0.432 um grid, the common step of the sites and the M3 and M5
# tracks, so the partitions' pins land on the top's tracks.
set partition_master [[$block findInst u_ch0] getMaster]
set partition_width [expr {[$partition_master getWidth] / double($dbu)}]
set partition_height [expr {[$partition_master getHeight] / double($dbu)}]
set channel_width 8.208
set port_strip 3.24
set slice_pitch [expr {$partition_width + $channel_width}]
for {set channel 0} {$channel < 4} {incr channel} {
  set x [expr {$core_x1 + $channel * $slice_pitch}]
  place_macro -macro_name u_ch$channel -location [list $x [expr {$core_y1 + $port_strip}]] -orientation R0 -exact
  puts [format "macro u_ch%d at (%.3f, %.3f)" $channel $x [expr {$core_y1 + $port_strip}]]
}

set band_y [expr {$core_y1 + $port_strip + $partition_height}]

# SRAMs of each slice in the north band
# The kit's SRAMs have all pins on their west edge (M4). Each slice's two reference memories stand one
# above the other at its west end, mirrored (MY) so that their pins face the slice's logic to the east;
# its accumulator store stands at the east end, unmirrored, with its pins facing west. At the die's
# west and east ends the memories sit flush with the core edge, and elsewhere 8.64 um in from the slice
# edge, so that no row beside them is too short for taps.
proc on_grid {value step} {
  return [expr {round($value / $step) * $step}]
}

for {set channel 0} {$channel < 4} {incr channel} {
  set slice_x [expr {$core_x1 + $channel * $slice_pitch}]

  set lo [[$block findInst u_ref$channel.u_mem_lo.u_macro] getMaster]
  set lo_x [expr {$channel == 0 ? $core_x1 : [on_grid [expr {$slice_x + 8.64}] 0.432]}]
  set lo_y [on_grid [expr {$band_y + 10.8}] 2.16]
  set hi_y [on_grid [expr {$lo_y + [$lo getHeight] / double($dbu) + 4.32}] 2.16]
  place_macro -macro_name u_ref$channel.u_mem_lo.u_macro -location [list $lo_x $lo_y] -orientation MY -exact
  place_macro -macro_name u_ref$channel.u_mem_hi.u_macro -location [list $lo_x $hi_y] -orientation MY -exact

  set store [[$block findInst u_learn$channel.u_store.u_macro] getMaster]
  set store_width [expr {[$store getWidth] / double($dbu)}]
  set store_x [expr {$channel == 3 ? $core_x2 - $store_width : \
    [on_grid [expr {$slice_x + $partition_width - 8.64 - $store_width}] 0.432]}]
  set store_y [on_grid [expr {$band_y + 17.28}] 2.16]
  place_macro -macro_name u_learn$channel.u_store.u_macro -location [list $store_x $store_y] -orientation R0 -exact
  puts [format "slice %d: reference memories at (%.3f, %.3f) and (%.3f, %.3f), store at (%.3f, %.3f)" \
    $channel $lo_x $lo_y $lo_x $hi_y $store_x $store_y]
}

# fix every macro
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
