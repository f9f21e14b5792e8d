# Clock region measurement

namespace eval ::clock_regions {
  variable rows {}
  variable columns {kind region level clock sinks insertion_ps skew_ps deviation_ps early_ps slack_ps
    insertion_limit_ps skew_limit_ps deviation_limit_ps slack_limit_ps note}

  # names of the cclk trunk at the top
  # The trunk's buffers are looked for by instance name and its drops, the nets that leave the trunk for
  # a slice or the centre (those of the drop buffers cclk_drop0 to cclk_drop3 and cclk_drop_centre), by
  # net name. Without drop nets, the output nets of trunk buffers that drive no other trunk buffer count
  # as drops. REGION_TRUNK_CELLS and REGION_DROP_NETS override either pattern.
  variable trunk_cells cclk_trunk*
  variable drop_nets cclk_drop*
  if {[info exists ::env(REGION_TRUNK_CELLS)]} {
    set trunk_cells $::env(REGION_TRUNK_CELLS)
  }
  if {[info exists ::env(REGION_DROP_NETS)]} {
    set drop_nets $::env(REGION_DROP_NETS)
  }
}

# add a row, with a dash in every field not given
proc ::clock_regions::add {args} {
  variable rows
  variable columns
  set row {}
  foreach column $columns {
    dict set row $column -
  }
  dict set row note ""
  foreach {key value} $args {
    if {$key ni $columns} {
      error "clock_regions: no column $key"
    }
    dict set row $key $value
  }
  lappend rows $row
}

# {early late} arrival of a clock at a pin, or nothing
proc ::clock_regions::pin_arrival {clock pin} {
  set pattern [format {\(%s \^\) r ([-0-9.]+):([-0-9.]+)} $clock]
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {[regexp $pattern $text -> early late]} {
    return [list $early $late]
  }
  return {}
}

# {pin {early late macro}} of every sink of a clock, macros' clock pins included
# A session without LEF knows no macro, so every cell outside the standard cell library counts as one.
proc ::clock_regions::arrivals {clock} {
  set found {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_clock_gate]} {
      continue
    }
    set macro [expr {[get_property $cell is_macro] || ![string match *_ASAP7_75t_* [get_property $cell ref_name]]}]
    set arrival [pin_arrival $clock $pin]
    if {$arrival ne ""} {
      dict set found [get_full_name $pin] [list {*}$arrival $macro]
    }
  }
  return $found
}

# register clock pins in the fanout of a pin, inside the partitions too
proc ::clock_regions::sinks_below {pin} {
  set found {}
  foreach end [get_fanout -from $pin -endpoints_only -flat] {
    if {[get_property $end is_register_clock]} {
      lappend found [get_full_name $end]
    }
  }
  return $found
}

# clock pins of the sinks behind the clock gates that match a pattern
proc ::clock_regions::behind_gates {pattern} {
  set found {}
  foreach gate [get_cells -quiet $pattern] {
    lappend found {*}[sinks_below [get_pins -of_objects $gate -filter "direction == output"]]
  }
  return $found
}

# clock pins of the registers that launch to output ports or capture from input ports
proc ::clock_regions::port_registers {outputs inputs} {
  set found {}
  if {[llength $outputs] > 0} {
    foreach pin [get_fanin -to [get_ports $outputs] -startpoints_only] {
      if {[get_property $pin is_register_clock]} {
        lappend found [get_full_name $pin]
      }
    }
  }
  if {[llength $inputs] > 0} {
    foreach pin [get_fanout -from [get_ports $inputs] -endpoints_only] {
      if {[get_property $pin is_port]} {
        continue
      }
      foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin]] {
        if {[get_property $clock_pin is_register_clock]} {
          lappend found [get_full_name $clock_pin]
        }
      }
    }
  }
  return [lsort -unique $found]
}

# insertion (latest late arrival) and skew (spread of the midpoints) of a set of sinks
# Each sink's latency is taken midway between its early and late arrival, derates included.
proc ::clock_regions::row {region level clock arrivals pins insertion_limit skew_limit {kind region}} {
  set middles {}
  set lates {}
  foreach pin $pins {
    if {[dict exists $arrivals $pin]} {
      lassign [dict get $arrivals $pin] early late
      lappend middles [expr {($early + $late) / 2.0}]
      lappend lates $late
    }
  }
  if {[llength $middles] == 0} {
    add kind $kind region $region level $level clock $clock sinks 0 insertion_limit_ps $insertion_limit \
      skew_limit_ps $skew_limit note "no sinks found"
    return
  }
  set insertion [tcl::mathfunc::max {*}$lates]
  set skew [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}]
  set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
  add kind $kind region $region level $level clock $clock sinks [llength $middles] \
    insertion_ps [format %.1f $insertion] skew_ps [format %.1f $skew] \
    insertion_limit_ps $insertion_limit skew_limit_ps $skew_limit note [format "mean %.1f ps" $mean]
}

# largest distance of port registers from the mean arrival of the clock's registers
proc ::clock_regions::port_row {region level clock arrivals pins limit} {
  set registers {}
  set middles {}
  dict for {pin values} $arrivals {
    lassign $values early late macro
    if {!$macro} {
      lappend registers [expr {($early + $late) / 2.0}]
    }
  }
  set distances {}
  set farthest ""
  foreach pin $pins {
    if {[dict exists $arrivals $pin]} {
      lassign [dict get $arrivals $pin] early late
      lappend distances [expr {($early + $late) / 2.0}]
      dict set middles $pin [expr {($early + $late) / 2.0}]
    }
  }
  if {[llength $distances] == 0 || [llength $registers] == 0} {
    add kind port region $region level $level clock $clock sinks 0 deviation_limit_ps $limit \
      note "no port registers found"
    return
  }
  set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
  set deviation -1
  dict for {pin middle} $middles {
    if {abs($middle - $mean) > $deviation} {
      set deviation [expr {abs($middle - $mean)}]
      set farthest $pin
    }
  }
  add kind port region $region level $level clock $clock sinks [llength $distances] \
    deviation_ps [format %.1f $deviation] deviation_limit_ps $limit \
    note [format "mean %.1f ps, ports' registers %.1f to %.1f ps, farthest %s" $mean \
      [tcl::mathfunc::min {*}$distances] [tcl::mathfunc::max {*}$distances] $farthest]
}

# every clock gate: its early arrival, the sinks behind it and its enable's setup slack
# The enable register sits next to its gate, so the enable meets setup against the gate's own early
# arrival, which the gate's setup check uses as its capture edge.
proc ::clock_regions::gate_rows {level arrivals_by_clock {skip ""}} {
  set gates [get_cells -hierarchical -quiet -filter "is_clock_gate"]
  foreach gate [lsort [lmap gate $gates {get_full_name $gate}]] {
    if {$skip ne "" && [regexp $skip $gate]} {
      continue
    }
    set behind [sinks_below [get_pins -of_objects [get_cells $gate] -filter "direction == output"]]
    set clock ""
    foreach name [dict keys $arrivals_by_clock] {
      foreach pin $behind {
        if {[dict exists [dict get $arrivals_by_clock $name] $pin]} {
          set clock $name
          break
        }
      }
      if {$clock ne ""} {
        break
      }
    }
    if {$clock eq ""} {
      add kind gate region $gate level $level clock - sinks 0 slack_limit_ps 0 note "no clocked sinks behind the gate"
      continue
    }
    set arrivals [dict get $arrivals_by_clock $clock]
    set middles {}
    set lates {}
    foreach pin $behind {
      if {[dict exists $arrivals $pin]} {
        lassign [dict get $arrivals $pin] early late
        lappend middles [expr {($early + $late) / 2.0}]
        lappend lates $late
      }
    }
    set early -
    set gate_arrival [pin_arrival $clock [get_pins $gate/CLK]]
    if {$gate_arrival ne ""} {
      set early [format %.1f [lindex $gate_arrival 0]]
    }
    set slack -
    set note ""
    set enables [get_pins -quiet $gate/ENA]
    set ends {}
    if {$enables ne ""} {
      set ends [find_timing_paths -path_delay max -to $enables -group_path_count 1]
    }
    if {[llength $ends] == 0} {
      set note "no timed path to the enable"
    } else {
      set slack [format %.1f [get_property [lindex $ends 0] slack]]
      set note "from [get_full_name [get_property [lindex $ends 0] startpoint]]"
    }
    add kind gate region $gate level $level clock $clock sinks [llength $middles] \
      insertion_ps [format %.1f [tcl::mathfunc::max {*}$lates]] \
      skew_ps [format %.1f [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}]] \
      early_ps $early slack_ps $slack slack_limit_ps 0 note $note
  }
}

proc ::clock_regions::write {path corner stage} {
  variable rows
  variable columns
  set file [open $path w]
  puts $file [join [concat $columns corner stage] "\t"]
  foreach row $rows {
    puts $file [join [concat [lmap column $columns {dict get $row $column}] $corner $stage] "\t"]
  }
  close $file
}

# pins of a list that lie in none of the other lists
proc ::clock_regions::rest {pins args} {
  set taken {}
  foreach group $args {
    foreach pin $group {
      dict set taken $pin 1
    }
  }
  set kept {}
  foreach pin $pins {
    if {![dict exists $taken $pin]} {
      lappend kept $pin
    }
  }
  return $kept
}

# regions of the partition, timed alone from its own clock pins
proc ::clock_regions::partition {} {
  set dclk [arrivals dclk]
  set cclk [arrivals cclk]
  set trim [behind_gates u_trim.u_gate.u_icg]
  set correlation [behind_gates u_corr.u_gate.u_icg]
  set bank {}
  foreach pin [port_registers {dac_data* dac_trim* obs_phase*} {obs_data* dac_sysref}] {
    if {[dict exists $dclk $pin]} {
      lappend bank $pin
    }
  }
  set logic [rest [dict keys $dclk] $trim $correlation $bank]
  row "port bank" dac_channel dclk $dclk $bank 350 80
  row "trim codes" dac_channel dclk $dclk $trim 350 80
  row "correlation bank" dac_channel dclk $dclk $correlation 350 80
  row "partition logic" dac_channel dclk $dclk $logic 350 80
  row "all dclk sinks" dac_channel dclk $dclk [dict keys $dclk] 350 80
  port_row "dclk port registers" dac_channel dclk $dclk $bank 25
  row "write side, from the partition pin" dac_channel cclk $cclk [dict keys $cclk] 200 40
  gate_rows dac_channel [dict create dclk $dclk cclk $cclk]
}

# {name {x y}} of the placed components of a DEF, in um, names without escapes
proc ::clock_regions::def_components {path} {
  set found {}
  set scale 1000.0
  set file [open $path]
  set inside 0
  set statement ""
  while {[gets $file line] >= 0} {
    if {!$inside} {
      if {[regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+([0-9]+)} $line -> units]} {
        set scale [expr {double($units)}]
      } elseif {[regexp {^\s*COMPONENTS\s+[0-9]+} $line]} {
        set inside 1
      }
      continue
    }
    if {[regexp {^\s*END\s+COMPONENTS} $line]} {
      break
    }
    append statement " " $line
    if {![string match *\;* $line]} {
      continue
    }
    if {[regexp {^\s*-\s+(\S+)\s+\S+.*\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?[0-9]+)\s+(-?[0-9]+)\s*\)} $statement -> name x y]} {
      dict set found [string map {\\ {}} $name] [list [expr {$x / $scale}] [expr {$y / $scale}]]
    }
    set statement ""
  }
  close $file
  return $found
}

# the newest of the files that an environment variable lists
# A sign-off run writes its DEF after the route, so the newer DEF is the one whose netlist the checks read.
proc ::clock_regions::newest {name} {
  set found ""
  if {[info exists ::env($name)]} {
    foreach path $::env($name) {
      if {[file exists $path] && ($found eq "" || [file mtime $path] > [file mtime $found])} {
        set found $path
      }
    }
  }
  return $found
}

# width and height of a DEF's die, in um
proc ::clock_regions::def_die {path} {
  set scale 1000.0
  set file [open $path]
  set size {}
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+([0-9]+)} $line -> units]} {
      set scale [expr {double($units)}]
    } elseif {[regexp {^\s*DIEAREA\s+\(\s*(-?[0-9]+)\s+(-?[0-9]+)\s*\)\s+\(\s*(-?[0-9]+)\s+(-?[0-9]+)\s*\)} $line -> x0 y0 x1 y1]} {
      set size [list [expr {($x1 - $x0) / $scale}] [expr {($y1 - $y0) / $scale}]]
      break
    } elseif {[regexp {^\s*COMPONENTS} $line]} {
      break
    }
  }
  close $file
  return $size
}

# whether a net's driver is fed by a net of the drop pattern
# Delay buffers put in front of a drop's loads drive nets of the drop's name with a suffix, and they
# belong to the drop's own tree.
proc ::clock_regions::fed_by_drop {net} {
  variable drop_nets
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    foreach input [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
      set feeding [get_nets -quiet -of_objects $input]
      if {$feeding ne "" && [string match $drop_nets [get_full_name $feeding]]} {
        return 1
      }
    }
  }
  return 0
}

# output nets of the trunk's buffers that leave the trunk, and the named drop nets
proc ::clock_regions::trunk_drops {} {
  variable trunk_cells
  variable drop_nets
  set drops {}
  foreach net [get_nets -quiet $drop_nets] {
    if {![fed_by_drop $net]} {
      lappend drops [get_full_name $net]
    }
  }
  if {[llength $drops] > 0} {
    return [lsort -dictionary $drops]
  }
  foreach cell [get_cells -quiet $trunk_cells] {
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      set net [get_nets -quiet -of_objects $output]
      if {$net eq ""} {
        continue
      }
      set inner 0
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {[string match $trunk_cells [get_full_name [get_cells -of_objects $load]]]} {
          set inner 1
        }
      }
      if {!$inner} {
        lappend drops [get_full_name $net]
      }
    }
  }
  return [lsort -dictionary -unique $drops]
}

# the trunk from the cclk pin to each drop, and each drop's slice
proc ::clock_regions::trunk_rows {cclk partitions} {
  variable drop_nets
  set drops [trunk_drops]
  set means {}
  set taken {}
  set index 0
  foreach net $drops {
    set loads [get_pins -quiet -of_objects [get_nets $net] -filter "direction == input"]
    set lates {}
    set middles {}
    set sinks {}
    foreach load $loads {
      set arrival [pin_arrival cclk $load]
      if {$arrival ne ""} {
        lassign $arrival early late
        lappend lates $late
        lappend middles [expr {($early + $late) / 2.0}]
      }
      lappend sinks {*}[sinks_below $load]
    }

    # name the slice after the partition that the drop clocks, else after the rest of the drop's name
    set slice ""
    foreach instance $partitions {
      if {[lsearch -glob $sinks $instance/*] >= 0} {
        set slice [string range $instance end end]
      }
    }
    if {$slice eq ""} {
      set slice [string trim [regsub {_net$} [string range $net [string length [string trimright $drop_nets *]] end] ""] _]
    }
    if {$slice eq ""} {
      set slice $index
    }
    if {[string is integer $slice]} {
      set slice "slice $slice"
    }
    incr index
    if {[llength $lates] == 0} {
      add kind trunk region "trunk, pin to $slice ($net)" level dac_backend clock cclk sinks 0 note "no arrival at the drop"
    } else {
      set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
      lappend means $mean
      add kind trunk region "trunk, pin to $slice ($net)" level dac_backend clock cclk sinks [llength $lates] \
        insertion_ps [format %.1f [tcl::mathfunc::max {*}$lates]] \
        skew_ps [format %.1f [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}]] \
        insertion_limit_ps 595 note [format "mean %.1f ps over the drop's loads" $mean]
    }
    set registers {}
    foreach pin $sinks {
      if {[dict exists $cclk $pin] && ![lindex [dict get $cclk $pin] 2]} {
        lappend registers $pin
      }
    }
    row "$slice, behind its drop" dac_backend cclk $cclk $registers 595 100 slice
    lappend taken {*}$registers
  }
  if {[llength $means] > 1} {
    add kind trunk region "trunk, spread of the drops" level dac_backend clock cclk sinks [llength $means] \
      skew_ps [format %.1f [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]] \
      note "difference of the drops' mean arrivals"
  }
  set others {}
  foreach pin [rest [dict keys $cclk] $taken] {
    if {![lindex [dict get $cclk $pin] 2]} {
      lappend others $pin
    }
  }
  if {[llength $others] > 0} {
    row "registers behind no drop" dac_backend cclk $cclk $others 595 100 slice
  }
}

# the tree builder's own tree, with the sinks grouped by slice
# A top register belongs to the slice whose partition spans its x, and a partition's write side to its
# own slice. Registers outside every partition's span (the centre and the channels) form a group of their own.
proc ::clock_regions::slice_rows {cclk partitions} {
  set top_def [newest REGION_TOP_DEF]
  set partition_def [newest REGION_PARTITION_DEF]
  if {$top_def eq "" || $partition_def eq ""} {
    foreach instance $partitions {
      add kind slice region "slice [string range $instance end end], builder's tree" level dac_backend clock cclk \
        sinks 0 insertion_limit_ps 595 skew_limit_ps 100 note "no placement read (REGION_TOP_DEF, REGION_PARTITION_DEF)"
    }
    return
  }
  set places [def_components $top_def]
  lassign [def_die $partition_def] width height
  set spans {}
  foreach instance $partitions {
    if {![dict exists $places $instance] || $width eq ""} {
      error "clock_regions: no placement of $instance in $top_def"
    }
    set x [lindex [dict get $places $instance] 0]
    dict set spans $instance [list $x [expr {$x + $width}]]
  }
  set groups [dict create]
  set unplaced 0
  dict for {pin values} $cclk {
    if {[lindex $values 2]} {
      continue
    }
    set group ""
    if {[regexp {^(u_ch[0-9]+)/} $pin -> instance]} {
      set group $instance
    } else {
      set cell [string map {\\ {}} [get_full_name [get_cells -of_objects [get_pins $pin]]]]
      if {![dict exists $places $cell]} {
        incr unplaced
        continue
      }
      set x [lindex [dict get $places $cell] 0]
      set group centre
      dict for {instance span} $spans {
        if {$x >= [lindex $span 0] && $x < [lindex $span 1]} {
          set group $instance
        }
      }
    }
    dict lappend groups $group $pin
  }
  foreach instance $partitions {
    set pins [expr {[dict exists $groups $instance] ? [dict get $groups $instance] : {}}]
    row "slice [string range $instance end end], builder's tree" dac_backend cclk $cclk $pins 595 100 slice
  }
  set pins [expr {[dict exists $groups centre] ? [dict get $groups centre] : {}}]
  row "centre and channels, builder's tree" dac_backend cclk $cclk $pins 595 100 slice
  if {$unplaced > 0} {
    add kind slice region "top registers without a placement" level dac_backend clock cclk sinks $unplaced \
      note "not found in $top_def"
  }
}

# cclk regions through the hierarchy, timed flat
proc ::clock_regions::flat {} {
  set partitions {u_ch0 u_ch1 u_ch2 u_ch3}
  set cclk [arrivals cclk]
  set engine [behind_gates u_learn*.u_engine_gate.u_icg]
  set memories [behind_gates u_learn*.u_store_gate.u_icg]
  set write_side {}
  foreach pin [dict keys $cclk] {
    if {[regexp {^u_ch[0-3]/} $pin]} {
      lappend write_side $pin
    }
  }
  set top [rest [dict keys $cclk] $engine $memories $write_side]
  set ports [port_registers {sts_data* sts_valid pkt_ready} {ing_data* ing_sysref pkt_data* pkt_valid}]
  row "write side" dac_backend cclk $cclk $write_side 595 100
  row "top logic" dac_backend cclk $cclk $top 595 100
  row "learning engine" dac_backend cclk $cclk $engine 595 100
  row "accumulator SRAMs" dac_backend cclk $cclk $memories 595 100
  row "all cclk sinks" dac_backend cclk $cclk [dict keys $cclk] 595 100
  port_row "cclk port registers" dac_backend cclk $cclk $ports 25
  if {[llength [trunk_drops]] > 0} {
    trunk_rows $cclk $partitions
  } else {
    slice_rows $cclk $partitions
  }
  gate_rows dac_backend [dict create cclk $cclk] {^u_ch[0-9]+/}
}
