# dac_backend before the clock tree

source $::env(PROJECT_DIR)/flow/common/clock_gates.tcl
source $::env(LEVEL_DIR)/sram_clocks.tcl

# move the learning engine and store gates into their slices
centre_clock_gates
size_clock_gates 4

# take the SRAM clock pins off the tree, then legalize
detach_sram_clocks
detailed_placement
