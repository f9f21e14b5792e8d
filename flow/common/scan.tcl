# Scan insertion procedures

source [file join [file dirname [info script]] regions.tcl]

# the net of a port, made if the port has none
proc port_net {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan: no port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

# the net on an instance's pin, made if the pin has none
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# replace every flop by its scan twin, under the same name, and tie its scan enable to scan_en
# odb can't swap masters with a different pin count, so each flop is made again with its twin and its
# CLK, D and QN nets. Scan inputs stay open until the chains are stitched after global placement.
proc swap_to_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [port_net scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(.+)$} $master_name -> size flavour]} {
      continue
    }
    set twin [$db findMaster "SDFHx${size}_ASAP7_75t_$flavour"]
    if {$twin eq "NULL"} {
      error "scan: [$inst getName] ($master_name) has no scan twin"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
  }
  foreach inst [$block getInsts] {
    if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
      error "scan: [$inst getName] ([[$inst getMaster] getName]) is left without scan"
    }
  }
  puts "scan: $swapped flops swapped to scan flops"
}

# the clock port that reaches a register, through buffers, inverters and clock gates
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    switch [cell_kind $driver] {
      clock_gate { set net [[$driver findITerm CLK] getNet] }
      single {
        set net "NULL"
        foreach iterm [$driver getITerms] {
          if {[$iterm isInputSignal]} {
            set net [$iterm getNet]
          }
        }
      }
      default { break }
    }
  }
  error "scan: no clock port reaches [$inst getName]"
}

# register centre in database units
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# order registers in a serpentine over horizontal stripes
# Stripes are counted from the northmost one down; the northmost stripe runs east to west and each
# stripe below turns back. With north_first the order starts in the northmost stripe, else it ends there.
proc serpentine {insts stripe north_first} {
  set top [tcl::mathfunc::max {*}[lmap inst $insts {expr {[lindex [centre $inst] 1] / $stripe}}]]
  set keyed {}
  foreach inst $insts {
    lassign [centre $inst] x y
    set rank [expr {$top - $y / $stripe}]
    set along [expr {$rank % 2 == 0 ? -$x : $x}]
    lappend keyed [list [expr {$north_first ? $rank : -$rank}] $along $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# order registers as a U that starts and ends at the middle of its strip's north side, where the
# chain's scan ports are: down the west half, then up the east half
proc u_order {insts stripe} {
  set by_x [lmap item [lsort -integer -index 0 [lmap inst $insts {list [lindex [centre $inst] 0] $inst}]] {lindex $item 1}]
  set half [expr {[llength $by_x] / 2}]
  return [concat [serpentine [lrange $by_x 0 [expr {$half - 1}]] $stripe 1] \
    [serpentine [lrange $by_x $half end] $stripe 0]]
}

# a chain must not end on a synchronizer's first stage, which would then drive a port
proc chain_end_fixed {chain} {
  set last [expr {[llength $chain] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![string match {*stage1*} [[lindex $chain $index] getName]]} {
      break
    }
  }
  if {$index < 0} {
    error "scan: a chain holds only synchronizer first stages"
  }
  set end [lindex $chain $index]
  return [linsert [lreplace $chain $index $index] end $end]
}

# the net that a port's buffer drives, or that drives a port's buffer; the buffer is made if missing
# Sign-off wants a buffer at every port that switches, and the flow buffers the scan ports before they
# are connected. The new names take no brackets, which the extracted parasitics would not match to a
# bit of a bus.
proc buffered_port_net {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [port_net $port]
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[cell_kind $inst] eq "single" && [string match BUF* [[$inst getMaster] getName]]} {
      if {$input} {
        return [pin_net $inst Y]
      }
      return [pin_net $inst A]
    }
  }
  set base [string map {[ _ ] {}} $port]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "${base}_buffer"]
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  set inner [odb::dbNet_create $block "${base}_inner"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  if {$input} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $inner
  }
  return $inner
}

# connect one chain: scan_in to the first SI, each QN to the next SI, the last QN to scan_out
# The scan output is held low by a tie cell until the chain is stitched; the tie goes.
proc stitch {chain scan_in scan_out} {
  set previous [buffered_port_net $scan_in]
  foreach inst $chain {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [pin_net $inst QN]
  }
  set tail [buffered_port_net $scan_out]
  foreach iterm [$tail getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
      if {![string match TIE* [[$tie getMaster] getName]]} {
        error "scan: $scan_out is driven by [$tie getName], not by a tie"
      }
      odb::dbInst_destroy $tie
    }
  }
  foreach iterm [$tail getITerms] {
    $iterm disconnect
    $iterm connect $previous
  }
  odb::dbNet_destroy $tail
}

# stitch the chains of each clock domain by location
# Each item of chains is a clock port and the scan ports of its chains. A domain with several chains
# is cut into vertical strips of equal count, and each strip's chain runs as a U from the north edge.
proc stitch_chains {chains} {
  set block [ord::get_db_block]
  set stripe [expr {round(10.8 * [$block getDbUnitsPerMicron])}]
  set domains [dict create]
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict lappend domains [clock_root $inst] $inst
    }
  }
  foreach {clock scan_ins scan_outs} $chains {
    if {![dict exists $domains $clock]} {
      error "scan: no scan flops in the $clock domain"
    }
    set count [llength $scan_ins]
    set by_x [lmap item [lsort -integer -index 0 [lmap inst [dict get $domains $clock] {list [lindex [centre $inst] 0] $inst}]] {lindex $item 1}]
    dict unset domains $clock
    set total [llength $by_x]
    for {set index 0} {$index < $count} {incr index} {
      set first [expr {$index * $total / $count}]
      set last [expr {($index + 1) * $total / $count - 1}]
      set chain [chain_end_fixed [u_order [lrange $by_x $first $last] $stripe]]
      stitch $chain [lindex $scan_ins $index] [lindex $scan_outs $index]
      puts "scan: chain [lindex $scan_ins $index] -> [lindex $scan_outs $index], $clock, [llength $chain] flops"
    }
  }
  if {[dict size $domains] > 0} {
    error "scan: no chain for the domains [dict keys $domains]"
  }
}

# buffer tree for scan_en, by recursive halving of its loads
# Every scan flop and clock gate reads scan_en, far beyond what one port driver can switch in time, and
# the flow's own repair skips it while the signoff reading holds it constant.
proc split_loads {loads leaf_size} {
  if {[llength $loads] <= $leaf_size} {
    return [list $loads]
  }
  set xs [lmap iterm $loads {lindex [centre [$iterm getInst]] 0}]
  set ys [lmap iterm $loads {lindex [centre [$iterm getInst]] 1}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set sorted [lmap item [lsort -integer -index 0 [lmap iterm $loads {list [lindex [centre [$iterm getInst]] $axis] $iterm}]] {lindex $item 1}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $leaf_size] \
    [split_loads [lrange $sorted $half end] $leaf_size]]
}

proc buffer_scan_enable {leaf_size} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  set root [buffered_port_net scan_en]

  # take out the buffers and inverter pairs that placement's own repair put on scan_en, keeping the
  # port buffer, and hang every pin that they fed on the port buffer's net
  set tree_cells {}
  set leaf_pins {}
  set nets [list [list $root 0]]
  while {[llength $nets] > 0} {
    lassign [lindex $nets 0] net inverted
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[cell_kind $inst] eq "single"} {
        lappend tree_cells $inst
        lappend nets [list [[$inst findITerm Y] getNet] [expr {$inverted ^ [string match *INV* [[$inst getMaster] getName]]}]]
      } elseif {$net ne $root} {
        if {$inverted} {
          error "scan: [[$iterm getInst] getName] reads scan_en inverted"
        }
        lappend leaf_pins $iterm
      }
    }
  }
  foreach inst $tree_cells {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  foreach iterm $leaf_pins {
    $iterm connect $root
  }
  set removed [llength $tree_cells]

  # build the tree again by recursive halving of the loads, leaf_size pins a buffer
  set loads {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set added 0
  while {[llength $loads] > $leaf_size} {
    set drivers {}
    foreach group [split_loads $loads $leaf_size] {
      set name "scan_en_tree_$added"
      set buffer [odb::dbInst_create $block $master $name]
      set branch [odb::dbNet_create $block "${name}_net"]
      set x 0
      set y 0
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $branch
        lassign [centre [$iterm getInst]] load_x load_y
        incr x $load_x
        incr y $load_y
      }
      [$buffer findITerm Y] connect $branch
      [$buffer findITerm A] connect $root
      $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      lappend drivers [$buffer findITerm A]
      incr added
    }
    set loads $drivers
  }
  puts "scan: scan_en tree of $added buffers, $leaf_size loads a buffer, in place of $removed from placement"
}
