# Clock net picture from a routed DEF

source [file join [file dirname [info script]] .. common regions.tcl]

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# collect the clock nets from each clock port, through buffers, inverters and clock gates
set block [ord::get_db_block]
set clock_nets {}
foreach port $::env(CLOCK_PORTS) {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "clock picture: no port $port"
  }
  set nets [list [$bterm getNet]]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      lappend clock_nets $net
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} {
          continue
        }
        switch [cell_kind $inst] {
          single {
            lappend next [[output_iterm $inst] getNet]
          }
          clock_gate {
            if {[[$iterm getMTerm] getName] eq "CLK"} {
              lappend next [[$inst findITerm GCLK] getNet]
            }
          }
        }
      }
    }
    set nets [lsearch -all -inline -not -exact $next NULL]
  }
}
set trunk {}
foreach net $clock_nets {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "cclk_trunk"} {
    lappend trunk $net
  }
}
puts "clock picture: [llength $clock_nets] clock nets, [llength $trunk] of them on the trunk's rule"

# draw the macros and only the clock nets' wires, the trunk apart from the trees
# The display settings act only in a shown view, so the picture is taken inside one.
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible true
  gui::set_display_controls "Nets/*" visible false
  foreach net $clock_nets {
    gui::focus_net $net
    gui::highlight_net [$net getName] [expr {$net in $trunk ? 0 : 1}]
  }
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution $::env(RESOLUTION) $::env(PICTURE)
} false
if {![file exists $::env(PICTURE)]} {
  error "clock picture: $::env(PICTURE) was not written"
}
