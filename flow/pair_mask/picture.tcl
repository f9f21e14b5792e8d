# ECO layout picture, new cells marked

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# read the cells to mark
set marked {}
set file [open $::env(MARKED)]
while {[gets $file line] >= 0} {
  if {[llength $line] > 0} {
    lappend marked [lindex $line 0]
  }
}
close $file

# draw cells and macros without supply straps or taps, the new cells highlighted
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach name $::marked {
    select -type Inst -name "^[regsub -all {[][$.\\^()|*+?{}]} $name {\\&}]\$" -highlight 0
  }
  gui::clear_selections
  save_image -resolution $::env(RESOLUTION) $::env(PICTURE)
} false
if {![file exists $::env(PICTURE)]} {
  error "picture: $::env(PICTURE) was not written"
}
