# dac_backend port buffers

source $::env(PROJECT_DIR)/flow/common/scan.tcl

# buffer every port but the clocks and the DAC side, each at its pin
# A south-edge port is wired 1 um straight up to its partition's pin, which the partition's own port
# buffer drives or receives; a buffer at the top would sit in the north band, 80 um away, since the
# partitions leave no rows below it.
set block [ord::get_db_block]
set die_y1 [[$block getDieArea] yMin]
set buffered 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in {cclk dclk0 dclk1 dclk2 dclk3}} {
    continue
  }
  if {[[$bterm getBBox] yMin] == $die_y1} {
    continue
  }
  buffered_port_net [$bterm getName]
  incr buffered
}
puts "port buffers: $buffered ports"
