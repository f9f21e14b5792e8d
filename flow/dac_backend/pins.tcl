# dac_backend pin placement

source $::env(PROJECT_DIR)/flow/common/pins.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set y_south [expr {[$die yMin] / double($dbu)}]
set y_north [expr {[$die yMax] / double($dbu)}]

# the top port on the net of a partition pin, and the pin's centre x in microns
proc port_of {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  return ""
}

proc pin_x {inst pin} {
  set box [[$inst findITerm $pin] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# south edge: each partition's DAC side straight under its own pins
# Every south pin of partition N is wired to one top port (dacN_*, obsN_*, dclkN and its reset), which
# goes directly below it, so these nets cross only the core margin.
for {set channel 0} {$channel < 4} {incr channel} {
  set inst [$block findInst u_ch$channel]
  set ports {}
  set positions {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$mterm getBBox]
    if {[$box yMin] > 0} {
      continue
    }
    set port [port_of $inst [$mterm getName]]
    if {$port eq ""} {
      continue
    }
    lappend ports $port
    lappend positions [pin_x $inst [$mterm getName]]
  }
  place_at $ports $positions M5 $y_south
}

# north edge: each channel's ingress word above its partition's live sample pins
# Ingress bit i of channel N sits over smp_live[i] of partition N, so each live bit runs straight
# south through the ingress and boundary registers to the partition.
set ingress_east {}
for {set channel 0} {$channel < 4} {incr channel} {
  set inst [$block findInst u_ch$channel]
  set ports {}
  set positions {}
  for {set bit 0} {$bit < 96} {incr bit} {
    lappend ports "ing_data\[[expr {96 * $channel + $bit}]\]"
    lappend positions [pin_x $inst "smp_live\[$bit\]"]
  }
  place_at $ports $positions M5 $y_north
  lappend ingress_east [tcl::mathfunc::max {*}$positions]
}

# north edge: each partition's scan ports straight above the partition's own
# A dclk chain's output leaves its partition one dclk insertion after the dclk pin, and the top, which
# has no dclk register, times it from that pin; from the centre of the edge the wire to partition 3 was
# 115 ps too long for the scan budget.
for {set channel 0} {$channel < 4} {incr channel} {
  set inst [$block findInst u_ch$channel]
  set ports {}
  set positions {}
  for {set chain 0} {$chain < 5} {incr chain} {
    foreach name {scan_in scan_out} {
      lappend ports "$name\[[expr {5 * $channel + $chain}]\]"
      lappend positions [pin_x $inst "$name\[$chain\]"]
    }
  }
  place_at $ports $positions M5 $y_north
}

# north centre: packet and status lanes, cclk, resets and the top's own scan chains, between the
# ingress pins of channels 1 and 2
set centre {}
lappend centre {*}[bus_bits pkt_data 32] pkt_valid pkt_ready
lappend centre {scan_in[20]} {scan_in[21]}
lappend centre ing_sysref cclk_rst_n scan_en
lappend centre {scan_out[20]} {scan_out[21]}
lappend centre sts_valid {*}[bus_bits sts_data 32]
set centre [linsert $centre [expr {[llength $centre] / 2}] cclk]
set centre_west [expr {[lindex $ingress_east 1] + 2.0}]
set centre_east [expr {[pin_x [$block findInst u_ch2] {smp_live[0]}] - 2.0}]
place_edge $centre M5 $y_north $centre_west $centre_east

check_all_pins_placed
