# Scan chains ordered by the clock tree
#
# Placement stitches each chain by location, before there is a clock tree. A scan input then sees the
# previous flop's clock-to-output alone, and where that flop's clock comes earlier than its own the
# shift path misses hold and takes buffers, which also switch with every functional change of the
# flop's output. Once the tree is built, each chain keeps its flops, its ends and its ports, and is
# stitched again in falling order of clock arrival: every scan input is fed from a flop on the same
# or a later leaf of the tree.
#
# Leaves are taken in falling order of their mean early arrival at the fast corner, where hold binds,
# in bins of SCAN_ORDER_BIN_PS (leaves closer than that count as one arrival, so that the chain may
# take the nearest of them first). Within a bin the nearest leaf comes next, and within a leaf the
# nearest flop. A chain still ends on a flop that is no synchronizer's first stage.

source [file join [file dirname [info script]] scan.tcl]

set ::scan_order_bin_ps [expr {[info exists ::env(SCAN_ORDER_BIN_PS)] ? $::env(SCAN_ORDER_BIN_PS) : 3.0}]

proc scan_order_say {message} {
  puts "scan order: $message"
}

proc scan_order_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_order_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc scan_order_is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# what a net leads to through buffers and inverters: scan flops by their SI pin, ports by name,
# and a block's pins; each item is {kind object sink}, where sink is the pin or port on this net
proc scan_order_reach {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port $bterm $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      if {[string match scan_in* [[$iterm getMTerm] getName]]} {
        lappend found [list block $inst $iterm]
      }
      continue
    }
    if {[scan_order_is_scan_flop $inst]} {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst $iterm]
      }
      continue
    }
    if {[cell_kind $inst] eq "single"} {
      set output [[output_iterm $inst] getNet]
      if {$output ne "NULL"} {
        foreach item [scan_order_reach $output] {
          lappend found [list [lindex $item 0] [lindex $item 1] $iterm]
        }
      }
    }
  }
  return $found
}

# one chain from its scan_in port: the flops in order and the sink on the last flop's output that
# leads to the scan_out port, or {} if the chain passes into a block
proc scan_order_trace {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    error "scan order: $port has no net"
  }
  set flops {}
  set seen [dict create]
  while 1 {
    set scan_reach {}
    foreach item [scan_order_reach $net] {
      if {[lindex $item 0] ne "port" || [string match scan_out* [[lindex $item 1] getName]]} {
        lappend scan_reach $item
      }
    }
    if {[llength $scan_reach] != 1} {
      error "scan order: after [llength $flops] flops, the chain from $port reaches [llength $scan_reach] scan sinks"
    }
    lassign [lindex $scan_reach 0] kind object sink
    switch $kind {
      block {
        return [list {} {}]
      }
      port {
        return [list $flops $sink [$object getName]]
      }
      flop {
        if {[dict exists $seen [$object getName]]} {
          error "scan order: the chain from $port loops at [$object getName]"
        }
        dict set seen [$object getName] 1
        lappend flops $object
        set net [[$object findITerm QN] getNet]
        if {$net eq "NULL"} {
          error "scan order: [$object getName] has no output net"
        }
      }
    }
  }
}

# early clock arrival of a flop at the fast corner, in ps
proc scan_order_arrival {inst} {
  return [get_property [sta::db_to_sta_pin [$inst findITerm CLK]] arrival_min_rise]
}

# nearest item to a point, from a list of {point payload}
proc scan_order_nearest {point items} {
  set best 0
  set best_distance 1e30
  set index 0
  foreach item $items {
    set distance [scan_order_distance $point [lindex $item 0]]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# where the sink toward the scan output stands: a port buffer's centre, or the port itself
proc scan_order_sink_point {sink} {
  if {[string match *dbITerm* $sink]} {
    return [scan_order_centre [$sink getInst]]
  }
  set box [$sink getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the new order of a chain's flops
proc scan_order_chain {flops start end} {
  global ::scan_order_bin_ps
  set arrival [dict create]
  foreach inst $flops {
    dict set arrival $inst [scan_order_arrival $inst]
  }

  # end on the flop nearest the scan output
  # The leaves of least arrival lie near the clock pin, far from the scan output on some chains, and
  # the wire from there to the port added 50 to 70 ps to the partition's scan outputs. Only the last
  # link then runs against the tree, which costs at most a hold buffer.
  set tail_flop [lindex $flops [scan_order_nearest $end [lmap inst $flops {list [scan_order_centre $inst] $inst}]]]
  set leaves [dict create]
  foreach inst $flops {
    if {$inst ne $tail_flop || [llength $flops] == 1} {
      dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }
  }
  if {[llength $flops] == 1} {
    set tail_flop ""
  }
  set keyed {}
  dict for {leaf insts} $leaves {
    set sum 0.0
    set x 0
    set y 0
    foreach inst $insts {
      set sum [expr {$sum + [dict get $arrival $inst]}]
      lassign [scan_order_centre $inst] px py
      incr x $px
      incr y $py
    }
    set count [llength $insts]
    lappend keyed [list [expr {$sum / $count}] [list [expr {$x / $count}] [expr {$y / $count}]] $insts]
  }
  set keyed [lsort -real -decreasing -index 0 $keyed]

  # bins of leaves in falling order of arrival
  set bins {}
  set current {}
  set bin_top ""
  foreach item $keyed {
    if {$bin_top eq "" || [lindex $item 0] < $bin_top - $scan_order_bin_ps} {
      if {[llength $current] > 0} {
        lappend bins $current
      }
      set current {}
      set bin_top [lindex $item 0]
    }
    lappend current $item
  }
  lappend bins $current

  # The last bin is walked back from the end flop, so that the chain ends next to its port, as the
  # chain stitched by location did: the port's timing through a hardened partition is tight.
  set order {}
  set point $start
  set last [expr {[llength $bins] - 1}]
  set tail_point [expr {$tail_flop eq "" ? $end : [scan_order_centre $tail_flop]}]
  for {set index 0} {$index <= $last} {incr index} {
    if {$index == $last} {
      set tail_order [scan_order_walk [lindex $bins $index] $tail_point]
      lappend order {*}[lreverse $tail_order]
    } else {
      set walked [scan_order_walk [lindex $bins $index] $point]
      lappend order {*}$walked
      set point [scan_order_centre [lindex $walked end]]
    }
  }
  if {$tail_flop ne ""} {
    lappend order $tail_flop
  }
  return [list $order [dict size $leaves] [llength $bins] $arrival]
}

# the flops of a bin of leaves, nearest leaf first and nearest flop first within a leaf, from a point
proc scan_order_walk {bin point} {
  set order {}
  set pending [lmap item $bin {list [lindex $item 1] $item}]
  while {[llength $pending] > 0} {
    set index [scan_order_nearest $point $pending]
    set item [lindex $pending $index 1]
    set pending [lreplace $pending $index $index]
    set members [lmap inst [lindex $item 2] {list [scan_order_centre $inst] $inst}]
    while {[llength $members] > 0} {
      set pick [scan_order_nearest $point $members]
      lassign [lindex $members $pick] point inst
      set members [lreplace $members $pick $pick]
      lappend order $inst
    }
  }
  return $order
}

# length of a chain in microns, by Manhattan distance from flop to flop
proc scan_order_length {flops} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set length 0
  for {set index 1} {$index < [llength $flops]} {incr index} {
    incr length [scan_order_distance [scan_order_centre [lindex $flops $index-1]] \
      [scan_order_centre [lindex $flops $index]]]
  }
  return [expr {$length / double($dbu)}]
}

# rises of arrival along a chain: count and largest, in ps
proc scan_order_rises {flops arrival} {
  set count 0
  set largest 0.0
  for {set index 1} {$index < [llength $flops]} {incr index} {
    set rise [expr {[dict get $arrival [lindex $flops $index]] - [dict get $arrival [lindex $flops $index-1]]}]
    if {$rise > 0.5} {
      incr count
    }
    set largest [expr {max($largest, $rise)}]
  }
  return [list $count $largest]
}

# connect a pin or port to a net, past the dont_touch marks that the port buffers and their nets carry
# (the marks keep repair off them; this moves only which flop's output a port buffer reads)
proc scan_order_connect {term net} {
  set marked {}
  if {[string match *dbITerm* $term]} {
    set inst [$term getInst]
    if {[$inst isDoNotTouch]} {
      lappend marked $inst
    }
  }
  foreach other [list [$term getNet] $net] {
    if {$other ne "NULL" && [$other isDoNotTouch]} {
      lappend marked $other
    }
  }
  foreach object $marked {
    $object setDoNotTouch 0
  }
  if {[$term getNet] ne "NULL"} {
    $term disconnect
  }
  $term connect $net
  foreach object $marked {
    $object setDoNotTouch 1
  }
}

# take out buffers and inverters left without loads, from a net back to its driver
proc scan_order_sweep {net} {
  set removed 0
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } elseif {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$loads > 0 || $driver eq "" || [cell_kind $driver] ne "single"} {
      break
    }
    set input "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
  return $removed
}

# stitch every chain of this level again, in order of the clock tree
# give a chain's last flop the strongest scan flop of its flavour
# It drives its functional loads and the scan output's port buffer, and the repair may not size scan
# flops (they are barred cells): a last flop of the least size took 161 ps at SS into 10.6 fF, and the
# top then missed its budget on that scan output.
proc scan_order_strengthen_end {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^SDFHx[0-9]+_ASAP7_75t_(.+)$} $master -> flavour]} {
    error "scan order: the chain's last flop [$inst getName] is a $master"
  }
  set strongest [[ord::get_db] findMaster "SDFHx4_ASAP7_75t_$flavour"]
  if {$strongest eq "NULL"} {
    error "scan order: no SDFHx4 of flavour $flavour"
  }
  if {[$strongest getName] ne $master} {
    $inst swapMaster $strongest
    scan_order_say "[$inst getName] ends its chain as [$strongest getName] (was $master)"
  }
}

proc order_scan_chains {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set ports [lsort -dictionary [lmap bterm [$block getBTerms] {
    expr {[string match scan_in* [$bterm getName]] ? [$bterm getName] : [continue]}
  }]]
  set chains 0
  set swept 0
  foreach port $ports {
    lassign [scan_order_trace $port] flops tail out_port
    if {[llength $flops] == 0} {
      continue
    }
    set first [lindex $flops 0]
    set head [[$first findITerm SI] getNet]
    lassign [scan_order_chain $flops [scan_order_centre $first] [scan_order_sink_point $tail]] order leaves bins arrival
    set order [chain_end_fixed $order]
    if {[lsort [lmap inst $order {$inst getName}]] ne [lsort [lmap inst $flops {$inst getName}]]} {
      error "scan order: the chain from $port lost or gained flops"
    }
    set before_length [scan_order_length $flops]
    lassign [scan_order_rises $flops $arrival] before_rises before_largest

    # disconnect every scan input, then connect the chain in its new order
    set old_nets {}
    foreach inst $flops {
      set si [$inst findITerm SI]
      lappend old_nets [$si getNet]
      $si disconnect
    }
    set previous $head
    foreach inst $order {
      scan_order_connect [$inst findITerm SI] $previous
      set previous [[$inst findITerm QN] getNet]
    }
    scan_order_strengthen_end [lindex $order end]
    set old_tail_net [$tail getNet]
    if {$old_tail_net ne $previous} {
      scan_order_connect $tail $previous
      lappend old_nets $old_tail_net
    }
    foreach net [lsort -unique $old_nets] {
      if {$net ne $head} {
        incr swept [scan_order_sweep $net]
      }
    }
    lassign [scan_order_rises $order $arrival] rises largest
    scan_order_say [format "%s -> %s: %d flops on %d leaves in %d bins; %.0f um of chain (was %.0f); %d rises of arrival, largest %.1f ps (was %d, largest %.1f ps)" \
      $port $out_port [llength $order] $leaves $bins [scan_order_length $order] $before_length \
      $rises $largest $before_rises $before_largest]
    incr chains
  }
  if {$chains == 0} {
    error "scan order: no chain of this level's own flops"
  }
  scan_order_say "$chains chains stitched again, $swept buffers left without loads taken out"
}
