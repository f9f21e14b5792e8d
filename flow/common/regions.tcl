# Placement region procedures

# instances whose names match any of the patterns
proc instances_matching {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# the instances of a list that are not in another
proc without {insts others} {
  set kept {}
  foreach inst $insts {
    if {$inst ni $others} {
      lappend kept $inst
    }
  }
  return $kept
}

# total cell area of instances, in square microns
proc cell_area {insts} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

# snap a y coordinate (microns) down to a row boundary of the core
proc row_floor {y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core_y [expr {[[$block getCoreArea] yMin] / double($dbu)}]
  set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
  return [expr {$core_y + floor(($y - $core_y) / $row_height + 1e-6) * $row_height}]
}

# a region over one box, or a list of boxes (microns), that holds the given instances
# Regions must not overlap: a cell of one region standing in another's box fails the placement check.
proc make_region {name boxes insts} {
  if {[llength $insts] == 0} {
    error "region $name: no cells found"
  }
  if {[llength [lindex $boxes 0]] == 1} {
    set boxes [list $boxes]
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  set area 0.0
  foreach box $boxes {
    lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2
    odb::dbBox_create $region $x1 $y1 $x2 $y2
    set area [expr {$area + ($x2 - $x1) * ($y2 - $y1) / double($dbu) / $dbu}]
    puts [format "region %s: box %.1f x %.1f um at (%.1f, %.1f)" $name \
      [expr {($x2 - $x1) / double($dbu)}] [expr {($y2 - $y1) / double($dbu)}] \
      [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "region %s: %d cells, %.0f%% full" $name [llength $insts] [expr {100.0 * [cell_area $insts] / $area}]]
  return $region
}

# the cell type of an instance: register, clock_gate, single (one input, one output) or other
proc cell_kind {inst} {
  set name [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDF|ASYNC_DFF)} $name]} {
    return register
  }
  if {[regexp {^ICG} $name]} {
    return clock_gate
  }
  if {[regexp {^(BUF|INV|HB|CKINV)} $name]} {
    return single
  }
  return other
}

# the output iterm of a single-output instance
proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the registers that drive output ports or capture input ports, through buffers and inverters
proc port_registers {ports} {
  set block [ord::get_db_block]
  set found {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      continue
    }
    set nets [list [$bterm getNet]]
    for {set depth 0} {$depth < 4 && [llength $nets] > 0} {incr depth} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          set kind [cell_kind $inst]
          if {[$bterm getIoType] eq "OUTPUT"} {
            if {![$iterm isOutputSignal]} {
              continue
            }
            if {$kind eq "register"} {
              lappend found $inst
            } elseif {$kind eq "single"} {
              foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                  lappend next [$input getNet]
                }
              }
            }
          } else {
            if {![$iterm isInputSignal]} {
              continue
            }
            if {$kind eq "register" && [[$iterm getMTerm] getName] eq "D"} {
              lappend found $inst
            } elseif {$kind eq "single"} {
              lappend next [[output_iterm $inst] getNet]
            }
          }
        }
      }
      set nets $next
    }
  }
  return [lsort -unique $found]
}
