# dac_backend port buffers

source $::env(PROJECT_DIR)/flow/common/scan.tcl

# buffer every port but the clocks, each at its pin
# The DAC-side ports' buffers stand in the strip of rows under the partitions, each straight below
# its partition pin.
set block [ord::get_db_block]
set clock_ports {cclk dclk0 dclk1 dclk2 dclk3}
set buffered 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in $clock_ports} {
    continue
  }
  set inner [buffered_port_net [$bterm getName]]

  # move loads that placement's repair hung beside an input's buffer behind it
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [[$bterm getNet] getITerms] {
      set output [output_iterm [$iterm getInst]]
      if {[$iterm isInputSignal] && ($output eq "" || [$output getNet] ne $inner)} {
        $iterm disconnect
        $iterm connect $inner
      }
    }
  }
  incr buffered
}
puts "port buffers: $buffered ports"

# mark every port's net and buffer to be left alone, once the scan chains are stitched
# Timing repair hung logic straight on the nets of some ports and left their buffers beside it.
proc keep_port_buffers {clock_ports} {
  set kept 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in $clock_ports} {
      continue
    }
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      if {[cell_kind [$iterm getInst]] eq "single"} {
        [$iterm getInst] setDoNotTouch 1
        incr kept
      }
    }
  }
  puts "port buffers: $kept kept"
}
