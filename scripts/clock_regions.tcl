# Clock region measurement

namespace eval ::clock_regions {
  variable rows {}
}

# {pin {early late macro}} of every sink of a clock, macros' clock pins included
# A session without LEF knows no macro, so every cell outside the standard cell library counts as one.
proc ::clock_regions::arrivals {clock} {
  set found {}
  set pattern [format {\(%s \^\) r ([-0-9.]+):([-0-9.]+)} $clock]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_clock_gate]} {
      continue
    }
    set macro [expr {[get_property $cell is_macro] || ![string match *_ASAP7_75t_* [get_property $cell ref_name]]}]
    with_output_to_variable text {report_arrival -digits 3 $pin}
    if {[regexp $pattern $text -> early late]} {
      dict set found [get_full_name $pin] [list $early $late $macro]
    }
  }
  return $found
}

# clock pins of the sinks behind the clock gates that match a pattern
proc ::clock_regions::behind_gates {pattern} {
  set found {}
  foreach gate [get_cells -quiet $pattern] {
    foreach pin [get_fanout -from [get_pins -of_objects $gate -filter "direction == output"] -endpoints_only] {
      if {[get_property $pin is_register_clock]} {
        lappend found [get_full_name $pin]
      }
    }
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
proc ::clock_regions::row {region level clock arrivals pins insertion_limit skew_limit} {
  variable rows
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
    lappend rows [list $region $level $clock 0 - - - $insertion_limit $skew_limit - "no sinks found"]
    return
  }
  set insertion [tcl::mathfunc::max {*}$lates]
  set skew [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}]
  lappend rows [list $region $level $clock [llength $middles] [format %.1f $insertion] [format %.1f $skew] - \
    $insertion_limit $skew_limit - ""]
}

# largest distance of port registers from the mean arrival of the clock's registers
proc ::clock_regions::port_row {region level clock arrivals pins limit} {
  variable rows
  set registers {}
  dict for {pin values} $arrivals {
    lassign $values early late macro
    if {!$macro} {
      lappend registers [expr {($early + $late) / 2.0}]
    }
  }
  set distances {}
  foreach pin $pins {
    if {[dict exists $arrivals $pin]} {
      lassign [dict get $arrivals $pin] early late
      lappend distances [expr {($early + $late) / 2.0}]
    }
  }
  if {[llength $distances] == 0 || [llength $registers] == 0} {
    lappend rows [list $region $level $clock 0 - - - - - $limit "no port registers found"]
    return
  }
  set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
  set deviation [tcl::mathfunc::max {*}[lmap value $distances {expr {abs($value - $mean)}}]]
  lappend rows [list $region $level $clock [llength $distances] - - [format %.1f $deviation] - - $limit \
    [format "mean %.1f ps" $mean]]
}

proc ::clock_regions::write {path corner stage} {
  variable rows
  set file [open $path w]
  puts $file [join {region level clock sinks insertion_ps skew_ps deviation_ps insertion_limit_ps skew_limit_ps deviation_limit_ps corner stage note} "\t"]
  foreach row $rows {
    puts $file [join [linsert $row end-1 $corner $stage] "\t"]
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
  row "dclk, every sink" dac_channel dclk $dclk [dict keys $dclk] 350 80
  port_row "dclk, port registers" dac_channel dclk $dclk $bank 25
  row "write side, from the partition pin" dac_channel cclk $cclk [dict keys $cclk] 200 40
}

# cclk regions through the hierarchy, timed flat
proc ::clock_regions::flat {} {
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
  row "cclk, every sink" dac_backend cclk $cclk [dict keys $cclk] 595 100
  port_row "cclk, port registers" dac_backend cclk $cclk $ports 25
}
