# dac_backend after global placement

source $::env(LEVEL_DIR)/port_buffers.tcl
source $::env(LEVEL_DIR)/scan_chains.tcl
