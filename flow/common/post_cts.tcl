# Timing repair after the clock tree

# read the constraints again with the tree built
# Port budgets that count from the mean clock arrival take their reference register only once the tree
# exists, so the SDC is read a second time here, and repair follows it. Reading it makes the clocks
# ideal again, so they are propagated once more.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# repair setup and hold, then legalize
repair_timing_helper
detailed_placement
