# Partition views

set level $::env(LEVEL)
set out $::env(VIEW_OUT)
set corner $::env(VIEW_CORNER)

# read one corner only
# With several corners loaded, every view takes the slow corner's clock-to-output, which hides hold
# misses at the top.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)

# the constraints without driving cells, which would otherwise count into every arc of the view
read_sdc $::env(LEVEL_SDC)
source [file join [file dirname [info script]] parasitics.tcl]
estimate_parasitics -placement
write_timing_model -library_name ${level}_$corner $out/${level}_$corner.lib

# abstract, once, from the slow session
# Before routing only M1, M2, M5 and M6 carry shapes, so M3 and M4 are closed over the core here:
# the top routes over the partition on M7 alone.
if {$corner eq "slow"} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set region [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {$value / double($dbu)}}]
  foreach layer {M1 M2 M3 M4 M5 M6} {
    create_obstruction -region $region -layer $layer
  }
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
}
