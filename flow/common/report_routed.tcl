# Routed design report, one corner a session

set level $::env(LEVEL)
set out $::env(ROUTE_OUT)
set corner $::env(REPORT_CORNER)
set failures {}

# read one corner, the routed design and its extracted parasitics
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(ROUTED_DB)

# read the functional constraints as sign-off reads them, with the tree built
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ROUTED_SPEF)

# setup and hold
set wns [worst_slack -max]
set tns [total_negative_slack -max]
set hold [worst_slack -min]
set hold_tns [total_negative_slack -min]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out/setup_paths_$corner.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/hold_paths_$corner.txt

# clock trees against the specification's port register window
source [file join [file dirname [info script]] clock_report.tcl]
source [file join [file dirname [info script]] pins.tcl]
set port_patterns {}
foreach {name width} $::env(PORT_BUSES) {
  lappend port_patterns {*}[bus_bits $name $width]
}
lappend port_patterns {*}$::env(PORT_BITS)
set port_registers [port_registers $port_patterns]
set clock_file [open $out/clock_tree_$corner.txt w]
set offset [report_clock_tree $clock_file $corner $::env(CLOCK_PORTS) $port_registers]
close $clock_file
puts [exec cat $out/clock_tree_$corner.txt]
if {$offset > $::env(PORT_REGISTER_WINDOW_PS)} {
  lappend failures [format "port registers %.1f ps from their clock's mean, more than %s" $offset $::env(PORT_REGISTER_WINDOW_PS)]
}

# summary
set summary [open $out/summary_$corner.txt w]
puts $summary [format "level %s" $level]
puts $summary [format "corner %s" $corner]
puts $summary [format "setup_wns_ps %.1f" $wns]
puts $summary [format "setup_tns_ps %.1f" $tns]
puts $summary [format "hold_wns_ps %.1f" $hold]
puts $summary [format "hold_tns_ps %.1f" $hold_tns]
puts $summary [format "port_register_offset_ps %.1f" $offset]
close $summary
puts [exec cat $out/summary_$corner.txt]

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  exit 1
}
puts "routed $level at $corner: checks passed"
