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
# A routed database comes with its clock tree and extracted parasitics; a placed one has neither, so
# its views are estimates.
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
  set ::clock_tree_built 1
  read_spef $::env(VIEW_SPEF)
  read_sdc $::env(LEVEL_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(VIEW_SPEF)
} else {
  read_sdc $::env(LEVEL_SDC)
  source [file join [file dirname [info script]] parasitics.tcl]
  estimate_parasitics -placement
}
write_timing_model -library_name ${level}_$corner $out/${level}_$corner.lib

# abstract and DEF, once, from the slow session
# In a partition every layer up to M6 is closed over the core, whatever it carries, so the top routes
# over it on M7 alone. The top closes M1 to M6 too and shows its M7 as drawn, so that the reserved
# stripes stay open to the chip's routes.
if {$corner eq "slow"} {
  set block [ord::get_db_block]
  write_def $out/$level.def

  # open the reserved M7 stripes in the abstract
  # The DEF keeps them as routing blockages for the chip's own flow, but the abstract writer would turn
  # them into obstructions and close the stripes to the chip's routes.
  set m7 [[ord::get_db_tech] findLayer M7]
  foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $m7} {
      odb::dbObstruction_destroy $obstruction
    }
  }

  set core [$block getCoreArea]
  foreach layer $::env(VIEW_CLOSED_LAYERS) {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [$core xMin] [$core yMin] [$core xMax] [$core yMax]
  }
  if {$::env(VIEW_BLOAT) eq "1"} {
    write_abstract_lef -bloat_occupied_layers $out/$level.lef
  } else {
    write_abstract_lef $out/$level.lef
  }
}
