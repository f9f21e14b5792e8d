# dac_backend SRAM clock pins

source $::env(PROJECT_DIR)/flow/common/regions.tcl

# the SRAM clock pins
# The tree builder gives macros a tree of their own and clocks them well before the registers that
# talk to them, which costs hundreds of hold buffers. The pins are taken off before the tree and hung on
# the register tree after it. A clock gate that then drives nothing (the accumulator store's access
# gate) is taken off with its SRAM and goes back with it.
proc sram_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni {fakeregfile_64x64 fakeram_256x64}} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {clk wclk rclk}} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

# take the SRAM clock pins off their nets, and remember each pin's net for attach_sram_clocks
proc detach_sram_clocks {} {
  set ::detached_clock_pins {}
  set detached 0
  foreach iterm [sram_clock_pins] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "sram clocks: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no net"
    }
    lappend ::detached_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
    incr detached

    # take off a clock gate whose output now drives nothing
    foreach driver [$net getITerms] {
      set gate [$driver getInst]
      if {[$driver isOutputSignal] && [cell_kind $gate] eq "clock_gate" && [llength [$net getITerms]] == 1} {
        set input [$gate findITerm CLK]
        lappend ::detached_clock_pins [list $input [[$input getNet] getName]]
        $input disconnect
        incr detached
      }
    }
  }
  puts "sram clocks: $detached clock pins taken off before the tree"
}

# the leaf net of the tree that drives registers nearest a point, with its driver
proc nearest_leaf {tree_nets x y} {
  set best ""
  set best_distance 1e18
  foreach net $tree_nets {
    set driver ""
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[cell_kind [$iterm getInst]] eq "register"} {
        incr registers
      }
    }
    if {$driver eq "" || $registers == 0} {
      continue
    }
    set box [$driver getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# the nets of a clock's tree, from its port through buffers and inverters
proc tree_nets {port} {
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  set found $nets
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [cell_kind $inst] eq "single"} {
          set output [[output_iterm $inst] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        }
      }
    }
    lappend found {*}$next
    set nets $next
  }
  return $found
}

# the nets above a net in the tree, nearest first, up to a net that is kept as built
proc nets_above {net} {
  set found {}
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [cell_kind $driver] ne "single"} {
      break
    }
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL" || [$net isDoNotTouch]} {
      break
    }
    lappend found $net
  }
  return $found
}

# mean late clock arrival at a list of pins, in ps
proc late_arrival {iterms} {
  set arrivals [lmap iterm $iterms {get_property [sta::db_to_sta_pin $iterm] arrival_max_rise}]
  return [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
}

# connect an input to the net of a list on which the macro pins behind it come nearest a time, and
# return that arrival
proc hang_nearest {input nets macro_pins target} {
  set best ""
  set best_arrival ""
  foreach net $nets {
    $input connect $net
    estimate_parasitics -placement
    set arrival [late_arrival $macro_pins]
    $input disconnect
    if {$best eq "" || abs($arrival - $target) < abs($best_arrival - $target)} {
      set best $net
      set best_arrival $arrival
    }
  }
  $input connect $best
  return $best_arrival
}

# hang every detached pin back on its gate, or near the nearest leaf buffer of the tree: a clock gate
# on the leaf or a net above it, a macro pin through a twin of the leaf buffer beside it
# Each is hung on the net that brings the macro's clock nearest the leaf's registers. A macro pin
# never goes on a leaf net itself, where it slowed that leaf and put its registers 50 to 65 ps late,
# but a gate's clock pin is no heavier than a register's. A gate's own net is the clock root, a
# whole trunk and tree early.
proc attach_sram_clocks {port} {
  set block [ord::get_db_block]
  set leaves [tree_nets $port]
  set attached 0
  foreach item $::detached_clock_pins {
    lassign $item iterm original
    set inst [$iterm getInst]
    set pin_name [[$iterm getMTerm] getName]
    set original_net [$block findNet $original]
    set driven_by_gate 0
    if {$original_net ne "NULL"} {
      foreach driver [$original_net getITerms] {
        if {[$driver isOutputSignal] && [cell_kind [$driver getInst]] eq "clock_gate"} {
          set driven_by_gate 1
        }
      }
    }
    if {$driven_by_gate} {
      $iterm connect $original_net
      incr attached
      continue
    }

    # the nearest leaf, its registers' arrival and the nets above it
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set leaf [nearest_leaf $leaves $x $y]
    if {$leaf eq ""} {
      error "sram clocks: no leaf of the $port tree for [$inst getName]/$pin_name"
    }
    set leaf_buffer ""
    set registers {}
    foreach pin [$leaf getITerms] {
      if {[$pin isOutputSignal]} {
        set leaf_buffer [$pin getInst]
      } elseif {[cell_kind [$pin getInst]] eq "register"} {
        lappend registers $pin
      }
    }
    set target [late_arrival $registers]
    set parent ""
    foreach input [$leaf_buffer getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set parent [$input getNet]
      }
    }
    set candidates [list $parent {*}[nets_above $parent]]

    # a clock gate goes in by itself, with the macros behind it
    if {[cell_kind $inst] eq "clock_gate"} {
      set macro_pins {}
      foreach pin [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$pin isInputSignal] && [[[$pin getInst] getMaster] isBlock]} {
          lappend macro_pins $pin
        }
      }
      if {[llength $macro_pins] == 0} {
        $iterm connect $parent
      } else {
        set arrival [hang_nearest $iterm [linsert $candidates 0 $leaf] $macro_pins $target]
        puts [format "sram clocks: %s on %s, its macros at %.1f ps against %.1f" [$inst getName] \
          [[$iterm getNet] getName] $arrival $target]
      }
      incr attached
      continue
    }

    # a macro pin through a twin of the leaf buffer beside it
    set name "[$inst getName]_${pin_name}_buffer"
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [output_iterm $buffer] connect $net
    $iterm connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach input [$buffer getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getSigType] ni {POWER GROUND}} {
        set arrival [hang_nearest $input $candidates [list $iterm] $target]
        puts [format "sram clocks: %s/%s on %s, at %.1f ps against %.1f" [$inst getName] $pin_name \
          [[$input getNet] getName] $arrival $target]
      }
    }
    incr attached
  }
  global_connect
  puts "sram clocks: $attached clock pins hung on the register tree"
}
