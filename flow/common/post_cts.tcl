# Timing repair after the clock tree

# read the constraints again with the tree built
# Port budgets that count from the mean clock arrival take their reference register only once the tree
# exists, so the SDC is read a second time here, and repair follows it. Reading it makes the clocks
# ideal again, so they are propagated once more.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# stitch the scan chains again in order of the tree, then repair the slew of the new scan wires
source [file join [file dirname [info script]] scan_order.tcl]
order_scan_chains
estimate_parasitics -placement
repair_design_helper

# repair setup, and hold where the level asks for it, then legalize
# A level whose clock wires the placement estimate gets right repairs hold here as well
# (HOLD_REPAIR_AFTER_CTS = 1), so that the global routes see its hold buffers; the others repair hold
# only after global routing. At the top, where the trunk and the upper tree levels run on M6 and M7,
# the clock arrivals on placement estimates came out unlike those on the global routes: its first
# layouts met some 670 endpoints that missed hold by up to 31 ps on the global routes after a repair
# here had padded them all with a 20 ps margin, the buffers of both repairs added up, and the ingress
# inputs kept 83 ps of hold slack at FF on the final extraction.
source [file join [file dirname [info script]] hold_repair.tcl]
if {[info exists ::env(HOLD_REPAIR_AFTER_CTS)] && $::env(HOLD_REPAIR_AFTER_CTS)} {
  repair_setup_then_hold
} else {
  repair_timing_helper -setup
}
detailed_placement
