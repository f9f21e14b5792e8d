# Antenna repair after global routing

# repair with a margin under the allowed ratios, then legalize the diodes and route their nets
# The margin covers the difference between the global routes and the detailed wires.
set diodes [repair_antennas -ratio_margin 30]
puts "antennas: $diodes diodes"
if {$diodes > 0} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  check_placement -verbose
}
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
