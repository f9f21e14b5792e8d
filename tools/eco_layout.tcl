# Functional ECO on a routed layout

set out $::env(ECO_OUT)
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_BASE_DB)
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
source $::env(PROJECT_DIR)/flow/common/parasitics.tcl
source $::env(PROJECT_DIR)/flow/dac_backend/fastroute.tcl
set block [ord::get_db_block]

# note the base cells
set base [dict create]
foreach inst [$block getInsts] {
  dict set base [$inst getName] [[$inst getMaster] getName]
}

# take the new netlist, keeping every cell that still serves
# update_netlist finds each register's new input cone by function and brings only the gates that the
# routed design lacks; it names the cells that go and come.
remove_fillers
global_route -start_incremental
set changed [update_netlist $::env(ECO_NETLIST)]
puts "eco: $changed nets have other pins"
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $base [$inst getName]]} {
    lappend added "[$inst getName] [[$inst getMaster] getName]"
  }
}
set removed {}
foreach name [dict keys $base] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set master [dict get $base $name]
    if {![string match FILLER* $master] && ![string match DECAP* $master]} {
      lappend removed "$name $master"
    }
  }
}
set file [open $out/added.txt w]
puts $file [join $added \n]
close $file
set file [open $out/removed.txt w]
puts $file [join $removed \n]
close $file
puts "eco: [llength $added] cells added, [llength $removed] removed"
write_db $out/1_netlist.odb

# place, clock and stitch the new cells
set ::env(ECO_ADDED) $out/added.txt
source $::env(PROJECT_DIR)/flow/pair_mask/place.tcl
write_db $out/2_place.odb

# route, repair, fill
source $::env(PROJECT_DIR)/flow/pair_mask/route.tcl
write_db $out/5_route.odb
