# Clock tree report procedures

source [file join [file dirname [info script]] regions.tcl]

# the registers that a clock net reaches through the tree's buffers and inverters, and through clock
# gates when through_gates is set
proc registers_below {net {through_gates 1}} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        switch [cell_kind $inst] {
          register {
            if {[[$iterm getMTerm] getName] eq "CLK"} {
              lappend found $inst
            }
          }
          single {
            lappend next [[output_iterm $inst] getNet]
          }
          clock_gate {
            if {$through_gates && [[$iterm getMTerm] getName] eq "CLK"} {
              lappend next [[$inst findITerm GCLK] getNet]
            }
          }
        }
      }
    }
    set nets [lsearch -all -inline -not -exact $next NULL]
  }
  return $found
}

# a register's rising clock arrival, midway between early and late, in ps
proc clock_arrival {inst} {
  set pin [sta::db_to_sta_pin [$inst findITerm CLK]]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  return [expr {($early + $late) / 2.0}]
}

# count, mean, least and most of a list of arrivals
proc arrival_summary {values} {
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# report each clock port's insertion and skew, the worst offset of its port registers from its mean,
# and the registers behind each clock gate, to a channel; return the worst port register offset
# port_registers holds database instances.
proc report_clock_tree {channel corner clock_ports port_registers} {
  set block [ord::get_db_block]
  set worst_offset 0.0
  foreach port $clock_ports {
    set registers [registers_below [[$block findBTerm $port] getNet]]
    if {[llength $registers] == 0} {
      puts $channel [format "%-8s %-6s no registers" $corner $port]
      continue
    }
    set arrivals [dict create]
    foreach inst $registers {
      dict set arrivals $inst [clock_arrival $inst]
    }
    lassign [arrival_summary [dict values $arrivals]] count mean least most
    puts $channel [format "%-8s %-6s registers %5d  insertion %6.1f to %6.1f ps  mean %6.1f  skew %5.1f" \
      $corner $port $count $least $most $mean [expr {$most - $least}]]

    # port registers against the clock's mean
    set offset 0.0
    set worst ""
    set ports 0
    foreach inst $port_registers {
      if {![dict exists $arrivals $inst]} {
        continue
      }
      incr ports
      set gap [expr {abs([dict get $arrivals $inst] - $mean)}]
      if {$gap > $offset} {
        set offset $gap
        set worst [$inst getName]
      }
    }
    if {$ports > 0} {
      puts $channel [format "%-8s %-6s port registers %4d  worst offset from the mean %5.1f ps (%s)" \
        $corner $port $ports $offset $worst]
      set worst_offset [expr {max($worst_offset, $offset)}]
    }
  }

  # registers behind each clock gate
  foreach gate [$block getInsts] {
    if {[cell_kind $gate] ne "clock_gate"} {
      continue
    }
    set registers [registers_below [[$gate findITerm GCLK] getNet]]
    if {[llength $registers] == 0} {
      continue
    }
    lassign [arrival_summary [lmap inst $registers {clock_arrival $inst}]] count mean least most
    puts $channel [format "%-8s gate %-32s registers %5d  insertion %6.1f to %6.1f ps  skew %5.1f" \
      $corner [$gate getName] $count $least $most [expr {$most - $least}]]
  }
  return $worst_offset
}
