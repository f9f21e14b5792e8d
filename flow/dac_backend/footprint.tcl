# dac_backend macros and pins

source $::env(LEVEL_DIR)/macros.tcl
source $::env(LEVEL_DIR)/pins.tcl
