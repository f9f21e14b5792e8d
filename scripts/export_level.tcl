# Netlist and estimated parasitics of a layout database

set out $::env(EXPORT_OUT)
set level $::env(LEVEL)
file mkdir $out

# read the layout at one corner
foreach lib $::env(EXPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(EXPORT_DB)
puts "export: read $::env(EXPORT_DB)"

# estimate wires from the placement, with the layout's own wire values
source $::env(PARASITICS_TCL)
estimate_parasitics -placement -spef_file $out/$level.raw.spef

# escape brackets inside net names
# The estimate leaves a bracket unescaped where it stands inside a name (scan_in[0]_inner), and the
# timer then reads the name as a bus bit and leaves the net without parasitics.
set raw [open $out/$level.raw.spef r]
set spef [open $out/$level.estimated.spef w]
set in_names 0
set escaped 0
while {[gets $raw line] >= 0} {
  if {$line eq "*NAME_MAP"} {
    set in_names 1
  } elseif {[string match {\*PORTS*} $line] || [string match {\*D_NET*} $line]} {
    set in_names 0
  }
  if {$in_names && [regexp {^(\*[0-9]+ )(.*\][^\]]+)$} $line -> key name] && ![string match {*\\\[*} $name]} {
    set line "$key[string map {\[ \\\[ \] \\\]} $name]"
    incr escaped
  }
  puts $spef $line
}
close $raw
close $spef
file delete $out/$level.raw.spef
puts "export: wrote $out/$level.estimated.spef, $escaped names escaped"

# write the netlist without taps, which have no pins
write_verilog -remove_cells {TAPCELL*} $out/$level.v
puts "export: wrote $out/$level.v"

# tell whether the layout has a clock tree
# Before the tree every clock port drives its registers directly.
set tree 1
foreach bterm [[ord::get_db_block] getBTerms] {
  if {![regexp {^[cd]clk[0-9]*$} [$bterm getName]]} {
    continue
  }
  set direct 0
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isSequential]} {
      incr direct
    }
  }
  if {$direct > 64} {
    set tree 0
  }
}
set stage [open $out/$level.stage w]
puts $stage [expr {$tree ? "clock_tree" : "placed"}]
close $stage
puts "export: clock tree [expr {$tree ? {found} : {not found}}]"
