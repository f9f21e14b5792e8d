# dac_backend before the clock tree

source $::env(PROJECT_DIR)/flow/common/clock_gates.tcl
source $::env(LEVEL_DIR)/sram_clocks.tcl

# move the learning engine and store gates into their slices
centre_clock_gates
size_clock_gates 4

# take the SRAM clock pins off the tree
detach_sram_clocks

# build the cclk trunk, then legalize
source $::env(LEVEL_DIR)/cclk_trunk.tcl
detailed_placement
