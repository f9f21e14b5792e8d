# Timing check before detailed routing

# read the slow corner and the globally routed design
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(GLOBAL_DB)

# read the functional constraints as sign-off reads them, with the tree built
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] parasitics.tcl]
estimate_parasitics -placement

# detailed routing starts only when setup is nearly met
set wns [worst_slack -max]
set hold [worst_slack -min]
puts [format "global route: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps at the slow corner" \
  $wns [total_negative_slack -max] $hold]
if {$wns < -$::env(GLOBAL_WNS_LIMIT_PS)} {
  puts [format "FAIL: setup WNS %.1f ps is below -%s ps; mend timing before detailed routing" $wns $::env(GLOBAL_WNS_LIMIT_PS)]
  exit 1
}
