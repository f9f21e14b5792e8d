# dac_backend floorplan

source $::env(PROJECT_DIR)/flow/common/regions.tcl
source $::env(PROJECT_DIR)/flow/common/scan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_y2 [expr {[$core yMax] / double($dbu)}]

# swap to scan flops first, so that the regions hold the scan flops
# The swap makes each flop again, which drops the timing exceptions that named it, so the SDC is read again.
swap_to_scan_flops
read_sdc $::env(LEVEL_SDC)

# register bands of each slice
# The ingress registers of a channel lie under its ingress pins at the north edge, and its boundary
# registers along its partition's north edge, over the partition's sample pins.
set band_fill 0.5
for {set channel 0} {$channel < 4} {incr channel} {
  set partition [[$block findInst u_ch$channel] getBBox]
  set x1 [expr {[$partition xMin] / double($dbu)}]
  set x2 [expr {[$partition xMax] / double($dbu)}]
  set partition_top [expr {[$partition yMax] / double($dbu)}]

  set boundary [instances_matching [list "u_bnd$channel.*"]]
  set height [expr {max(2.16, [cell_area $boundary] / $band_fill / ($x2 - $x1))}]
  set bottom [row_floor [expr {$partition_top + 1.08}]]
  make_region boundary$channel [list $x1 $bottom $x2 [row_floor [expr {$bottom + $height + 0.27}]]] $boundary

  set ingress [instances_matching [list "u_ing$channel.*"]]
  set height [expr {max(2.16, [cell_area $ingress] / $band_fill / ($x2 - $x1))}]
  set bottom [row_floor [expr {$core_y2 - $height}]]
  make_region ingress$channel [list $x1 $bottom $x2 $core_y2] $ingress
}
