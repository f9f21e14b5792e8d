# Repair on the global routes, then antennas
#
# The flow's own repair after global routing is skipped (SKIP_INCREMENTAL_REPAIR), so that setup and hold
# are repaired here in turn, with the hold buffers free for hold alone. The steps are the flow's: slew
# and load, legalization and rerouting of the changed nets, then timing on the global route estimate.

source [file join [file dirname [info script]] hold_repair.tcl]
source [file join [file dirname [info script]] vt_recovery.tcl]

repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_setup_then_hold
recover_vt
detailed_placement

# route every net again, so that the routes and the final congestion report are those of the repaired
# netlist
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_repaired.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing

source [file join [file dirname [info script]] antennas.tcl]
