# Placed design report

set level $::env(LEVEL)
set out $::env(PLACE_OUT)
set failures {}

# read the slow corner and the placed design
foreach lib [concat $::env(SS_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(PLACED_DB)

# read the functional constraints as sign-off reads them
read_sdc $::env(LEVEL_SDC)
source [file join [file dirname [info script]] parasitics.tcl]
estimate_parasitics -placement

# setup at SS with 5% derates and 30 ps uncertainty, ideal clocks before the tree
set wns [worst_slack -max]
set tns [total_negative_slack -max]
set hold [worst_slack -min]
set failing [sta::endpoint_violation_count max]
report_checks -path_delay max -group_path_count 10 -format end > $out/setup_endpoints.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out/setup_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/hold_paths.txt

# count cells, registers and area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set registers 0
set macros 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    incr macros
  } else {
    incr cells
    if {[string match SDFH* [$master getName]] || [string match DFF* [$master getName]]} {
      incr registers
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * $cell_area / $core_area}]

# check: every endpoint is constrained
# An endpoint reached only from an asynchronous reset port is bounded by its set_max_delay, which
# check_setup does not count, so only endpoints without any slack are taken as unconstrained.
set unconstrained {}
with_output_to_variable setup_text { check_setup -verbose -unconstrained_endpoints }
foreach line [split $setup_text "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match {Warning*} $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin ne "" && [get_property $pin slack_max] > 1e20} {
    lappend unconstrained $name
  }
}
if {[llength $unconstrained] > 0} {
  lappend failures "[llength $unconstrained] unconstrained endpoints, first [lrange $unconstrained 0 4]"
}

# check: every cell is on both supplies
set unpowered {}
foreach inst [$block getInsts] {
  foreach supply {VDD VSS} {
    set iterm [$inst findITerm $supply]
    if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
      lappend unpowered "[$inst getName]/$supply"
    }
  }
}
if {[llength $unpowered] > 0} {
  lappend failures "[llength $unpowered] unconnected supply pins, first [lrange $unpowered 0 4]"
}

# check: macros are fixed, inside the core and apart
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro [$inst getName] is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$inst getName] lies outside the core"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      lappend failures "macros [$inst getName] and $other overlap"
    }
  }
  lappend boxes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# summary
set summary [open $out/summary.txt w]
puts $summary [format "level %s" $level]
puts $summary [format "setup_wns_ps %.1f" $wns]
puts $summary [format "setup_tns_ps %.1f" $tns]
puts $summary [format "setup_failing_endpoints %d" $failing]
puts $summary [format "hold_wns_ps %.1f" $hold]
puts $summary [format "cells %d" $cells]
puts $summary [format "registers %d" $registers]
puts $summary [format "macros %d" $macros]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "core_area_um2 %.1f" $core_area]
puts $summary [format "utilization_pct %.1f" $utilization]
close $summary
puts [exec cat $out/summary.txt]

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  exit 1
}
puts "placed $level: checks passed"

# write the layout and the netlist without taps
write_def $out/$level.new.def
write_verilog -remove_cells {TAPCELL*} $out/$level.v
