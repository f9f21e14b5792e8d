# dac_backend cclk trunk

source $::env(PROJECT_DIR)/flow/common/regions.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]
set drop_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]

# centre of a box, in database units
proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a trunk buffer on the row site nearest a point (database units), driven by a net, and the new net
# that it drives
# The net takes the buffer's name with _net, since a netlist can't give a cell and a wire one name.
# Rows stop beside the macros, so the nearest row may lie off the point. The legalizer then only
# settles the buffer among its neighbours.
proc trunk_buffer {name master x y input} {
  set block [ord::get_db_block]
  set width [$master getWidth]
  set best ""
  set best_distance 1e18
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] - [$box xMin] < $width} {
      continue
    }
    set row_x [expr {max([$box xMin], min($x - $width / 2, [$box xMax] - $width))}]
    set distance [expr {abs($row_x + $width / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$distance < $best_distance} {
      set best [list $row $row_x]
      set best_distance $distance
    }
  }
  lassign $best row x
  set origin [$row getOrigin]
  set site_width [[$row getSite] getWidth]
  set x [expr {[lindex $origin 0] + (($x - [lindex $origin 0]) / $site_width) * $site_width}]

  set buffer [odb::dbInst_create $block $master $name]
  $buffer setOrient [$row getOrient]
  $buffer setLocation $x [lindex $origin 1]
  $buffer setPlacementStatus PLACED
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      $iterm connect $input
    }
  }
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [output_iterm $buffer] connect $output
  return $output
}

# the cclk pin and its net
set port [$block findBTerm cclk]
set clock_net [$port getNet]
lassign [box_centre [$port getBBox]] pin_x pin_y
puts [format "cclk trunk: pin at (%.3f, %.3f)" [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]]

# the partitions on cclk, west to east
set partitions {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend partitions [list [[$inst getBBox] xMin] $inst]
  }
}
set partitions [lmap entry [lsort -integer -index 0 $partitions] {lindex $entry 1}]
set slices [llength $partitions]
if {$slices == 0} {
  error "cclk trunk: no partition on cclk"
}

# slice extents and drop points
# A slice reaches to the middle of the channel on either side of its partition, and the outer slices
# to the core edges. Each drop stands over its partition's cclk pin.
set core [$block getCoreArea]
set slice_west {}
set slice_east {}
set drop_x {}
for {set index 0} {$index < $slices} {incr index} {
  set box [[lindex $partitions $index] getBBox]
  if {$index == 0} {
    lappend slice_west [$core xMin]
  } else {
    lappend slice_west [expr {([[[lindex $partitions $index-1] getBBox] xMax] + [$box xMin]) / 2}]
  }
  if {$index == $slices - 1} {
    lappend slice_east [$core xMax]
  } else {
    lappend slice_east [expr {([$box xMax] + [[[lindex $partitions $index+1] getBBox] xMin]) / 2}]
  }
  lappend drop_x [lindex [box_centre [[[lindex $partitions $index] findITerm cclk] getBBox]] 0]
}

# the port registers on cclk
# Each slice's ingress registers get a tap of their own, so that their small tree is balanced to the
# clock's mean like every other tap. Left among the slice's other sinks, the far ones ended up to
# 27 ps past the mean, over the 25 ps that the port registers are allowed.
set port_names {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(ing_data|ing_sysref|pkt_data|pkt_valid|pkt_ready|sts_data|sts_valid)} [$bterm getName]]} {
    lappend port_names [$bterm getName]
  }
}
set port_insts [port_registers $port_names]
puts "cclk trunk: [llength $port_insts] port registers"

# sort the sinks into the slices and the centre
# Units without a channel number (packet lanes, status, the reset synchronizer and the top's own
# registers) form the centre. Every other sink belongs to the slice it stands in.
set centre_sinks {}
set slice_sinks [lrepeat $slices {}]
set slice_ports [lrepeat $slices {}]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set unit [lindex [split [$inst getName] .] 0]
  set index [lsearch -exact $partitions $inst]
  if {$index < 0 && ([$inst getName] eq $unit || ![regexp {[0-9]$} $unit])} {
    lappend centre_sinks $iterm
    continue
  }
  if {$index < 0} {
    set x [lindex [box_centre [$inst getBBox]] 0]
    for {set index 0} {$index < $slices - 1 && $x >= [lindex $slice_east $index]} {incr index} {}
  }
  if {[lsearch -exact $port_insts $inst] >= 0} {
    lset slice_ports $index [concat [lindex $slice_ports $index] [list $iterm]]
  } else {
    lset slice_sinks $index [concat [lindex $slice_sinks $index] [list $iterm]]
  }
}
for {set index 0} {$index < $slices} {incr index} {
  puts [format "cclk trunk: slice %d from %.3f to %.3f um, %d sinks and %d port registers" $index \
    [expr {[lindex $slice_west $index] / double($dbu)}] [expr {[lindex $slice_east $index] / double($dbu)}] \
    [llength [lindex $slice_sinks $index]] [llength [lindex $slice_ports $index]]]
}
puts "cclk trunk: centre, [llength $centre_sinks] sinks"

# run the trunk at the mean height of the slices' sinks
set total 0
set count 0
foreach sinks $slice_sinks {
  foreach iterm $sinks {
    incr total [lindex [box_centre [[$iterm getInst] getBBox]] 1]
    incr count
  }
}
set trunk_y [expr {$total / $count}]
puts [format "cclk trunk: runs at y = %.3f um" [expr {$trunk_y / double($dbu)}]]

# root under the pin, a branch midway between each pair of drops, and one for the centre between them
# The root stands right at the pin, so that the port's driver sees no long wire. Every drop lies as
# far from its branch, and the centre has as many stages as a slice. What the tap trees leave uneven
# is balanced after the tree.
set branch_x {}
for {set index 0} {$index < $slices} {incr index 2} {
  set pair [lrange $drop_x $index [expr {$index + 1}]]
  lappend branch_x [expr {[tcl::mathop::+ {*}$pair] / [llength $pair]}]
}
set centre_x [expr {[tcl::mathop::+ {*}$branch_x] / [llength $branch_x]}]
set trunk_nets [list [$clock_net getName]]
set root_net [trunk_buffer cclk_trunk_root $trunk_master $pin_x $pin_y $clock_net]
lappend trunk_nets [$root_net getName]
set tap_nets {}
set port_taps {}
set port_sinks {}
for {set index 0} {$index < $slices} {incr index 2} {
  set branch_net [trunk_buffer cclk_trunk_branch$index $trunk_master [lindex $branch_x [expr {$index / 2}]] \
    $trunk_y $root_net]
  lappend trunk_nets [$branch_net getName]
  foreach drop [list $index [expr {$index + 1}]] {
    if {$drop < $slices} {
      lappend tap_nets [trunk_buffer cclk_drop$drop $drop_master [lindex $drop_x $drop] $trunk_y $branch_net]
      set ports [lindex $slice_ports $drop]
      if {[llength $ports] > 0} {
        set total 0
        foreach iterm $ports {
          incr total [lindex [box_centre [[$iterm getInst] getBBox]] 0]
        }
        lappend port_taps [trunk_buffer cclk_drop${drop}_ports $drop_master [expr {$total / [llength $ports]}] \
          $trunk_y $branch_net]
        lappend port_sinks $ports
      }
    }
  }
}
set centre_net [trunk_buffer cclk_trunk_centre $trunk_master $centre_x $trunk_y $root_net]
lappend trunk_nets [$centre_net getName]
set centre_tap [trunk_buffer cclk_drop_centre $drop_master $centre_x $trunk_y $centre_net]
puts [format "cclk trunk: branches at x = %s um, centre at %.3f um" \
  [join [lmap x $branch_x {format %.3f [expr {$x / double($dbu)}]}] ", "] [expr {$centre_x / double($dbu)}]]

# move every sink to its tap
foreach tap $tap_nets sinks $slice_sinks {
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $tap
  }
}
foreach tap $port_taps sinks $port_sinks {
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $tap
  }
}
foreach iterm $centre_sinks {
  $iterm disconnect
  $iterm connect $centre_tap
}
lappend tap_nets {*}$port_taps
lappend tap_nets $centre_tap
global_connect

# wide trunk nets on M6 and M7
# The kit's width tables allow no double width on any metal, and the router draws such a rule at the
# least width and without its spacing. The trunk takes the tables' next width, 0.16 um on M6 and M7
# (five times the least), with the 0.072 um spacing that the spacing tables give wide wires.
create_ndr -name cclk_trunk -width {M6:M7 0.16} -spacing {M6:M7 0.072}
foreach name $trunk_nets {
  assign_ndr -ndr cclk_trunk -net $name
}
puts "cclk trunk: [llength $trunk_nets] trunk nets with the rule cclk_trunk: $trunk_nets"

# keep the trunk as built
foreach name $trunk_nets {
  set_dont_touch [get_nets $name]
  foreach iterm [[$block findNet $name] getITerms] {
    set_dont_touch [get_cells [[$iterm getInst] getName]]
  }
}

# build the gated trees first
# The tree builder leaves a net behind a clock gate without a tree unless it is listed, and it balances
# a listed one on its own. Built beforehand, a gated tree counts as time behind its gate when the
# tap trees are built, so each gate is tapped early by its own tree.
set gated_nets {}
foreach tap $tap_nets {
  foreach iterm [$tap getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [cell_kind $inst] eq "clock_gate"} {
      set gated [[$inst findITerm GCLK] getNet]
      if {$gated ne "NULL" && [llength [$gated getITerms]] > 1} {
        lappend gated_nets [$gated getName]
      }
    }
  }
}
puts "cclk trunk: gated trees on [llength $gated_nets] nets: $gated_nets"
if {[llength $gated_nets] > 0} {
  clock_tree_synthesis {*}$::env(CTS_ARGS) -clk_nets $gated_nets
}

# then the trees below the drops
# The tap nets are found here, so they are added to the tree builder's arguments, which the flow reads
# after this step.
set tap_names [lmap tap $tap_nets {$tap getName}]
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) -clk_nets [list $tap_names]]
puts "cclk trunk: trees on [llength $tap_names] taps: $tap_names"
