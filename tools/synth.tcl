# gatesyn synthesis of one level
# tools.mk passes the level, its files and its libraries in the SYNTH_ variables.

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# read the slow corner, standard cells first because the first library sets the units
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}

# read the layers and cell sizes for the wire estimate
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
flow_source $::env(SYNTH_RC)

# bar cells that the scan swap can't replace, and the cells that layout adds itself
# DFFHQx4 and DFFLQx4 have a Q output and no scan twin, the asynchronous flops and latches none at all.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF* *x1p*_ASAP7* *xp*_ASAP7*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# keep every register of the source under its own name and polarity
# Sign-off pairs the netlist's registers with the RTL's by name, and equivalence with the stored value.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# keep the units as modules, so that the flat netlist names every cell after its unit
if {$::env(SYNTH_KEEP) ne ""} {
  set_keep_hierarchy $::env(SYNTH_KEEP)
}

# read the design
set blackboxes {}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend blackboxes -blackbox $module
}
read_rtl -top $top {*}$blackboxes {*}$::env(SYNTH_FILES)
link_design $top

# keep the clock gates that the wrappers instantiate
set_dont_touch [get_cells -quiet *u_icg]

# read the functional constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# build, keeping the stages for the equivalence check
synthesize -stages $out/stages

# write the flat netlist and the reports
write_netlist -flat -paths $out/$top.v
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 -group_path_count 5 > $out/paths.txt
report_estimate -path_count 4 > $out/estimate.txt
report_results
