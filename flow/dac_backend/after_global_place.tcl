# dac_backend after global placement

# buffer the ports and stitch the scan chains
source $::env(LEVEL_DIR)/port_buffers.tcl
source $::env(LEVEL_DIR)/scan_chains.tcl

# keep the port buffers through timing repair
keep_port_buffers $clock_ports
