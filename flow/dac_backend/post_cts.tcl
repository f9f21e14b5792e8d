# dac_backend after the clock tree

source $::env(LEVEL_DIR)/sram_clocks.tcl

# hang the SRAM clock pins on the register tree
attach_sram_clocks cclk

# bring the cclk taps to one mean
source $::env(LEVEL_DIR)/cclk_balance.tcl

# repair timing with the constraints read again
source $::env(PROJECT_DIR)/flow/common/post_cts.tcl
