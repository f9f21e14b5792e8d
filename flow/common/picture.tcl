# Placement picture from a DEF

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# draw cells and macros without wires, supply straps or taps
# The display settings act only in a shown view, so the picture is taken inside one.
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution $::env(RESOLUTION) $::env(PICTURE)
} false
if {![file exists $::env(PICTURE)]} {
  error "picture: $::env(PICTURE) was not written"
}
