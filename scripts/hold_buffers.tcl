# Hold buffers and hold slack of a routed level, one corner a session

set level $::env(HOLD_LEVEL)
set out $::env(HOLD_OUT)
set label $::env(HOLD_LABEL)
set slack_window [expr {[info exists ::env(HOLD_WINDOW_PS)] ? $::env(HOLD_WINDOW_PS) : 60}]
file mkdir [file dirname $out]

proc say {message} {
  puts "hold_buffers: $message"
  flush stdout
}

# read one corner, the routed database and the parasitics
foreach lib $::env(HOLD_LIBS) {
  read_liberty $lib
}
read_db $::env(HOLD_DB)
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]

# read extracted parasitics, or estimate them as the flow's repair does
# HOLD_SPEF names a SPEF file, or placement or global_routing for the repair's own estimates. A global
# route is run again for the latter, with the level's global routing script (HOLD_FASTROUTE_TCL).
set parasitics $::env(HOLD_SPEF)
if {$parasitics in {placement global_routing}} {
  source $::env(HOLD_PARASITICS_TCL)
  if {$parasitics eq "global_routing"} {
    source $::env(HOLD_FASTROUTE_TCL)
    global_route -allow_congestion
  }
  estimate_parasitics -$parasitics
} else {
  read_spef $parasitics
}
say "$label: $::env(HOLD_DB) with $parasitics parasitics and $::env(HOLD_SDC)"

# kind of a timing endpoint, from its pin's name
proc end_kind {name} {
  if {[string first / $name] < 0} {
    return port
  }
  switch [lindex [split $name /] end] {
    SI {return scan_in}
    SE {return scan_enable}
    D {return data}
    ENA {return gate_enable}
    default {return other}
  }
}

# delay added by the hold buffers of a reported path: their cell delays and the wires into them
proc buffer_delay {text} {
  set count 0
  set delay 0.0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+(\S+)\s+\(} $line -> increment time pin]} {
      if {[regexp {^hold[0-9]+/} $pin]} {
        set delay [expr {$delay + $increment}]
        if {[string match */Y $pin]} {
          incr count
        }
      }
    }
  }
  return [list $count $delay]
}

# worst hold path through each hold buffer
set buffers [get_cells -quiet hold*]
say "$label: [llength $buffers] hold buffers"
set file [open $out.buffers.tsv w]
puts $file [join {buffer cell start end kind slack_ps path_buffers buffer_delay_ps} "\t"]
set ends {}
foreach buffer $buffers {
  set name [get_full_name $buffer]
  set input [get_pins -of_objects $buffer -filter "direction == input"]
  set paths [find_timing_paths -path_delay min -through $input -group_path_count 1]
  if {[llength $paths] == 0} {
    set output [get_pins -of_objects $buffer -filter "direction == output"]
    set loads [lmap pin [get_fanout -from $output -endpoints_only] {get_full_name $pin}]
    set kinds [lsort -unique [lmap load $loads {end_kind $load}]]
    puts $file [join [list $name [get_property $buffer ref_name] - [lindex $loads 0] "untimed [join $kinds ,]" - - -] "\t"]
    continue
  }
  set path [lindex $paths 0]
  set end [get_full_name [get_property $path endpoint]]
  set start [get_full_name [get_property $path startpoint]]
  with_output_to_variable text {report_checks -path_delay min -through $input -format full -digits 3 -fields {}}
  lassign [buffer_delay $text] count delay
  puts $file [join [list $name [get_property $buffer ref_name] $start $end [end_kind $end] \
    [format %.2f [get_property $path slack]] $count [format %.2f $delay]] "\t"]
  if {![dict exists $ends $end] || [get_property $path slack] < [get_property [dict get $ends $end] slack]} {
    dict set ends $end $path
  }
}
close $file
say "$label: [dict size $ends] endpoints behind hold buffers"

# every endpoint within the window, and every endpoint behind a hold buffer
set file [open $out.endpoints.tsv w]
puts $file [join {end kind slack_ps start path_buffers buffer_delay_ps} "\t"]
set seen {}
set paths [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $slack_window]
foreach path $paths {
  dict set seen [get_full_name [get_property $path endpoint]] $path
}
dict for {end path} $ends {
  if {![dict exists $seen $end]} {
    dict set seen $end $path
  }
}
dict for {end path} $seen {
  set count 0
  set delay 0.0
  if {[dict exists $ends $end]} {
    set pin [get_property $path endpoint]
    with_output_to_variable text {report_checks -path_delay min -to $pin -format full -digits 3 -fields {}}
    lassign [buffer_delay $text] count delay
  }
  puts $file [join [list $end [end_kind $end] [format %.2f [get_property $path slack]] \
    [get_full_name [get_property $path startpoint]] $count [format %.2f $delay]] "\t"]
}
close $file

# summary
set worst [worst_slack -min]
set file [open $out.summary.txt w]
puts $file "label $label"
puts $file "hold_buffers [llength $buffers]"
puts $file "endpoints_behind_buffers [dict size $ends]"
puts $file "endpoints_reported [dict size $seen]"
puts $file [format "hold_wns_ps %.2f" $worst]
puts $file [format "hold_tns_ps %.2f" [total_negative_slack -min]]
close $file
puts [exec cat $out.summary.txt]
say "$label: done"
