# dac_backend cclk balance

source $::env(PROJECT_DIR)/flow/common/clock_report.tcl
source $::env(LEVEL_DIR)/sram_clocks.tcl

# mean clock arrivals of the registers below a net, through buffers and clock gates, in ps: late
# and early
# With both corners loaded the late arrival is the slow corner's and the early one the fast corner's.
proc tap_means {net} {
  set late {}
  set early {}
  foreach inst [registers_below $net] {
    set pin [sta::db_to_sta_pin [$inst findITerm CLK]]
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
  return [list [expr {[tcl::mathop::+ {*}$late] / double([llength $late])}] \
    [expr {[tcl::mathop::+ {*}$early] / double([llength $early])}]]
}

# the larger of a tap's two gaps to the target, in ps
proc gap_to {target net} {
  lassign [tap_means $net] late early
  return [expr {max(abs([lindex $target 0] - $late), abs([lindex $target 1] - $early))}]
}

# put a buffer in front of some loads of one net, at a point
proc insert_delay {loads master name x y} {
  set block [ord::get_db_block]
  for {set index 0} {[$block findInst ${name}_delay$index] ne "NULL"} {incr index} {}
  set buffer [odb::dbInst_create $block $master ${name}_delay$index]
  set net [odb::dbNet_create $block ${name}_delay${index}_net]
  $net setSigType CLOCK
  set source [[lindex $loads 0] getNet]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      $iterm connect $source
    }
  }
  [output_iterm $buffer] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# put a buffer between a drop and its tree
proc delay_drop {drop master} {
  set loads {}
  foreach iterm [[[output_iterm $drop] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set box [$drop getBBox]
  return [insert_delay $loads $master [$drop getName] [$box xMin] [$box yMin]]
}

# take a delay buffer out again
proc undo_delay {buffer} {
  set block [ord::get_db_block]
  set net [[output_iterm $buffer] getNet]
  set tap ""
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      set tap [$iterm getNet]
    }
  }
  odb::dbInst_destroy $buffer
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $tap
  }
  odb::dbNet_destroy $net
}

# the drops of the trunk
set block [ord::get_db_block]
set drops {}
foreach inst [$block getInsts] {
  if {[string match cclk_drop* [$inst getName]]} {
    lappend drops $inst
  }
}
if {[llength $drops] == 0} {
  error "cclk balance: no drop of the cclk trunk"
}

# delay every drop whose registers come before the latest drop's
# Each tap's tree is built on its own, so the taps end at different means: the centre's small tree
# ends a whole trunk branch early. Buffers are added behind the early drops, each time of the size
# that brings the tap nearest the latest one, while that still helps, and the drop itself is then
# sized for what is left. A tap is judged by the larger gap of the two corners, because wires and
# cells scale apart between them. The added buffers are kept from timing repair, as the trunk is.
estimate_parasitics -placement
set means {}
foreach drop $drops {
  dict set means $drop [tap_means [[output_iterm $drop] getNet]]
}
set latest [lindex $drops 0]
foreach drop $drops {
  if {[lindex [dict get $means $drop] 0] > [lindex [dict get $means $latest] 0]} {
    set latest $drop
  }
}
set target [dict get $means $latest]
set masters [lmap name {BUFx4f BUFx6f BUFx8 BUFx12f} {[ord::get_db] findMaster ${name}_ASAP7_75t_R}]
set sizes [lmap name {BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f} {[ord::get_db] findMaster ${name}_ASAP7_75t_R}]
foreach drop $drops {
  if {$drop eq $latest} {
    continue
  }
  set tap [[output_iterm $drop] getNet]
  set gap [gap_to $target $tap]
  set added {}
  while {$gap > 2.0} {
    set best ""
    set best_gap $gap
    foreach master $masters {
      set buffer [delay_drop $drop $master]
      estimate_parasitics -placement
      set trial [gap_to $target $tap]
      undo_delay $buffer
      if {$trial < $best_gap} {
        set best $master
        set best_gap $trial
      }
    }
    if {$best eq ""} {
      break
    }
    lappend added [delay_drop $drop $best]
    set gap $best_gap
  }
  foreach buffer $added {
    $buffer setDoNotTouch 1
  }

  # size the drop for the rest
  # The trunk is kept from timing repair, so its mark is lifted while the drop is sized.
  $drop setDoNotTouch 0
  set best [$drop getMaster]
  foreach master $sizes {
    $drop swapMaster $master
    estimate_parasitics -placement
    set trial [gap_to $target $tap]
    if {$trial < $gap} {
      set best $master
      set gap $trial
    }
  }
  $drop swapMaster $best
  $drop setDoNotTouch 1
  estimate_parasitics -placement
  lassign [dict get $means $drop] late early
  lassign [tap_means $tap] new_late new_early
  puts [format "cclk balance: %s from %.1f / %.1f to %.1f / %.1f ps against %.1f / %.1f (slow / fast), drop %s, added %s" \
    [$drop getName] $late $early $new_late $new_early {*}$target [$best getName] \
    [expr {[llength $added] ? [join [lmap buffer $added {[$buffer getMaster] getName}] ", "] : "none"}]]
}

# the partitions' own clock tree path, from their Liberty views
# A partition's flops follow its cclk pin by its own tree, which its view states as a clock tree path
# at the pin's slew. The view carries no derate, so the SDC's 5% either way is put on here.
proc view_text {files cell} {
  foreach file $files {
    if {[string match *.gz $file]} {
      continue
    }
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {[string first "cell (\"$cell\")" $text] >= 0} {
      return $text
    }
  }
  error "cclk balance: no Liberty view of $cell"
}

proc tree_path {text cell pin kind slew} {
  set at [string first "pin(\"$pin\")" $text [string first "cell (\"$cell\")" $text]]
  set at [string first "timing_type : $kind;" $text $at]
  if {$at < 0 || ![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values]} {
    error "cclk balance: no $kind of $cell/$pin in its view"
  }
  set pattern [string map [list @ $template] {lu_table_template\(@\)\s*\{[^\}]*index_1\("([^"]*)"\)}]
  regexp $pattern $text -> index
  set slews [split $index ,]
  set delays [split $values ,]
  for {set i 1} {$i < [llength $slews] - 1 && $slew > [lindex $slews $i]} {incr i} {}
  lassign [lrange $slews $i-1 $i] x1 x2
  lassign [lrange $delays $i-1 $i] y1 y2
  return [expr {$y1 + ($y2 - $y1) * ($slew - $x1) / ($x2 - $x1)}]
}

# a partition's flops, late at the slow corner and early at the fast one, in ps
proc partition_arrivals {iterm} {
  set cell [[[$iterm getInst] getMaster] getName]
  set pin [sta::db_to_sta_pin $iterm]
  set late [expr {[get_property $pin arrival_max_rise] + 1.05 * [tree_path $::slow_view $cell cclk \
    max_clock_tree_path [get_property $pin slew_max_rise]]}]
  set early [expr {[get_property $pin arrival_min_rise] + 0.95 * [tree_path $::fast_view $cell cclk \
    min_clock_tree_path [get_property $pin slew_min_rise]]}]
  return [list $late $early]
}

proc partition_gap {target iterm} {
  lassign [partition_arrivals $iterm] late early
  return [expr {max(abs([lindex $target 0] - $late), abs([lindex $target 1] - $early))}]
}

# bring each partition's flops to the same target
# The tap trees take each partition's pin early by its own tree, but only to within a buffer or two.
# A pin that comes early gets buffers in front of it, and one that comes late moves up its tree.
set partition_pins {}
foreach inst [$block getInsts] {
  set iterm [$inst findITerm cclk]
  if {[[$inst getMaster] isBlock] && $iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    lappend partition_pins $iterm
  }
}
if {[llength $partition_pins] > 0} {
  set cell [[[[lindex $partition_pins 0] getInst] getMaster] getName]
  set ::slow_view [view_text $::env(SLOW_LIB_FILES) $cell]
  set ::fast_view [view_text $::env(FAST_LIB_FILES) $cell]
}
foreach iterm $partition_pins {
  set inst [$iterm getInst]
  set box [$iterm getBBox]
  set pin_point [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMax]]
  set before [partition_arrivals $iterm]
  set gap [partition_gap $target $iterm]
  set changes {}
  while {$gap > 2.0} {
    set best ""
    set best_gap $gap
    foreach master $masters {
      set buffer [insert_delay [list $iterm] $master [$inst getName]_cclk {*}$pin_point]
      estimate_parasitics -placement
      set trial [partition_gap $target $iterm]
      undo_delay $buffer
      if {$trial < $best_gap} {
        set best $master
        set best_gap $trial
      }
    }
    set net [$iterm getNet]
    set above [lindex [nets_above $net] 0]
    if {$above ne ""} {
      $iterm disconnect
      $iterm connect $above
      estimate_parasitics -placement
      set trial [partition_gap $target $iterm]
      $iterm disconnect
      $iterm connect $net
      if {$trial < $best_gap} {
        set best $above
        set best_gap $trial
      }
    }
    if {$best eq ""} {
      break
    }
    if {$best eq $above} {
      $iterm disconnect
      $iterm connect $above
      lappend changes "up to [$above getName]"
    } else {
      [insert_delay [list $iterm] $best [$inst getName]_cclk {*}$pin_point] setDoNotTouch 1
      lappend changes [$best getName]
    }
    set gap $best_gap
  }
  estimate_parasitics -placement
  puts [format "cclk balance: %s flops from %.1f / %.1f to %.1f / %.1f ps against %.1f / %.1f, %s" \
    [$inst getName] {*}$before {*}[partition_arrivals $iterm] {*}$target \
    [expr {[llength $changes] ? [join $changes ", "] : "as built"}]]
}
global_connect
