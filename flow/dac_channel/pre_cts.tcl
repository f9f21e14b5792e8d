# dac_channel before the clock tree

source $::env(PROJECT_DIR)/flow/common/clock_gates.tcl

# move the correlation bank and trim code gates into their regions, then legalize
centre_clock_gates
size_clock_gates 4
detailed_placement
