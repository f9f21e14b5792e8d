# Clock gate placement procedures

source [file join [file dirname [info script]] regions.tcl]

# move every integrated clock gate, with the enable register that feeds it, to the centre of the
# clock pins it drives
# Placement pulls a gate towards the clock port it shares with thousands of registers, so a regional
# gate can land far outside its region. Its tree is then built from there and its enable comes across
# the band. The gate is moved to its registers' centre, the enable register beside it, before the tree.
proc centre_clock_gates {} {
  set block [ord::get_db_block]
  set moved 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set output [[$gate findITerm GCLK] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set x 0
    set y 0
    set count 0
    foreach iterm [$output getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set box [$iterm getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
    if {$count == 0} {
      continue
    }
    set x [expr {$x / $count}]
    set y [expr {$y / $count}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED

    # follow the enable back through buffers and inverters to its register
    set row [[$gate getMaster] getHeight]
    set net [[$gate findITerm ENA] getNet]
    for {set depth 1} {$depth <= 3 && $net ne "NULL"} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || [cell_kind $driver] ni {register single}} {
        break
      }
      $driver setLocation $x [expr {$y + $depth * $row}]
      $driver setPlacementStatus PLACED
      if {[cell_kind $driver] eq "register"} {
        break
      }
      set net "NULL"
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
    }
    set dbu [$block getDbUnitsPerMicron]
    puts [format "clock gate %s: %d clock pins, moved to (%.2f, %.2f)" [$gate getName] $count \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr moved
  }
  return $moved
}

# give every clock gate that clocks registers or a macro the given drive, keeping its threshold flavour
# Synthesis keeps the gates at the smallest size, and the tree builder does not resize them. Behind
# a weak gate the gated branch starts late, and its registers come out later than the rest of the
# clock; a gate that drives an SRAM's clock pin alone broke the clock slew limit.
proc size_clock_gates {drive} {
  set db [ord::get_db]
  set sized 0
  foreach gate [[ord::get_db_block] getInsts] {
    set master [[$gate getMaster] getName]
    if {![regexp {^ICGx[0-9p]+(DC)?_ASAP7_75t_(.+)$} $master -> dc flavour]} {
      continue
    }
    set sinks 0
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && ([cell_kind $load] eq "register" || [[$load getMaster] isBlock])} {
        incr sinks
      }
    }
    if {$sinks == 0} {
      continue
    }
    set bigger [$db findMaster "ICGx${drive}_ASAP7_75t_$flavour"]
    if {$bigger eq "NULL"} {
      error "clock gates: no ICGx$drive in the $flavour flavour"
    }
    $gate swapMaster $bigger
    incr sized
  }
  puts "clock gates: $sized sized to ICGx$drive"
}
