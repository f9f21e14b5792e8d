# dac_channel functional mode
# Times in ps, capacitance in fF (the ASAP7 library units).

# SDC_USE picks the reading: signoff (default), layout (scan_en left free so that repair sees the
# shift paths) or view (no driving cells, for the partition's timing views).
set sdc_use signoff
if {[info exists ::env(SDC_USE)]} {
  set sdc_use $::env(SDC_USE)
}

# clocks
create_clock -name cclk -period 1000 [get_ports cclk]
create_clock -name dclk -period 1000 [get_ports dclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# mode
# Functional mode holds scan_en at 0. The layout flow leaves it free, so that hold repair covers the scan
# paths. Its own paths from scan_en get no timing in the layout reading: sign-off holds scan_en constant
# in both modes (0 here, 1 in shift mode), so no mode times a path from it, and repair would otherwise
# pad the scan enable tree for hold checks that no mode makes. The tree is built once after global
# placement and kept from repair, so its slew and fanout stay as built.
if {$sdc_use ne "layout"} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  set_false_path -from [get_ports scan_en]
}

# port loads and drivers
# Timing views are written without driving cells, because a driver on the clock port adds its delay to every arc of a view.
set_load 5 [all_outputs]
if {$sdc_use ne "view"} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# cclk interface to the top, against the mean arrival at the cclk registers
# The split of each boundary path between the levels is this design's own budget. The top's boundary
# registers sit at this partition's north edge, so the sample inputs arrive at 600 ps and the FIFO
# write keeps 400 ps. The command inputs come from the top's channel interface, farther north, and the
# partition's command push, fill count and ready take longer, so they split at 450 ps. The response
# and ready outputs leave registers here and feed the top's handshake logic, which gets 550 ps.
source /opt/signoff/sdc.tcl
set cclk_mean [at_mean_arrival cclk]
set sample_inputs [get_ports {smp_live smp_ref smp_sysref}]
set_input_delay {*}$cclk_mean -max 600 $sample_inputs
set_input_delay {*}$cclk_mean -min 0 $sample_inputs
set command_inputs [get_ports {cmd_valid cmd_data rsp_ready}]
set_input_delay {*}$cclk_mean -max 450 $command_inputs
set_input_delay {*}$cclk_mean -min 0 $command_inputs
set handshake_outputs [get_ports {cmd_ready rsp_valid rsp_data}]
set_output_delay {*}$cclk_mean -max 550 $handshake_outputs
set_output_delay {*}$cclk_mean -min 0 $handshake_outputs

# DAC core interface, against the dclk pin edge
# The DAC core times its side at its own dclk pin, so the partition's dclk insertion counts once, here.
set_output_delay -clock dclk -max 400 [get_ports dac_data]
set_output_delay -clock dclk -min 0 [get_ports dac_data]
set_output_delay -clock dclk -max 450 [get_ports {dac_trim obs_phase}]
set_output_delay -clock dclk -min 0 [get_ports {dac_trim obs_phase}]
set_input_delay -clock dclk -max 500 [get_ports {obs_data dac_sysref}]
set_input_delay -clock dclk -min 0 [get_ports {obs_data dac_sysref}]

# scan ports, 40% of the period against their chain's clock
# Chain 0 is clocked by cclk and chains 1 to 4 by dclk; scan_en reaches both.
set dclk_mean [at_mean_arrival dclk]
set_input_delay {*}$cclk_mean -max 400 [get_ports {scan_en scan_in[0]}]
set_input_delay {*}$cclk_mean -min 0 [get_ports {scan_en scan_in[0]}]
set_input_delay {*}$dclk_mean -max 400 [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set_input_delay {*}$dclk_mean -min 0 [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set_input_delay {*}$dclk_mean -max 400 -add_delay [get_ports scan_en]
set_input_delay {*}$dclk_mean -min 0 -add_delay [get_ports scan_en]
set_output_delay {*}$cclk_mean -max 400 [get_ports {scan_out[0]}]
set_output_delay {*}$cclk_mean -min 0 [get_ports {scan_out[0]}]
set_output_delay {*}$dclk_mean -max 400 [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_output_delay {*}$dclk_mean -min 0 [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]

# reset inputs
# Each reset port is asynchronous and enters both domains through two-flop synchronizers, so its
# paths to their first stages are bounded to one period and get no hold check.
set reset_ports [get_ports {cclk_rst_n dclk_rst_n}]
set reset_stages [get_pins {u_ctrl.u_sync_cclk_rst_c.stage1*/D u_ctrl.u_sync_cclk_rst_d.stage1*/D
  u_ctrl.u_sync_dclk_rst_c.stage1*/D u_ctrl.u_sync_dclk_rst_d.stage1*/D}]
set_max_delay 1000 -ignore_clock_latency -from $reset_ports -to $reset_stages
set_false_path -hold -from $reset_ports -to $reset_stages

# cclk to dclk: synchronizers
# The command FIFO's Gray write pointer, the response FIFO's Gray read pointer and the sample FIFO's
# alignment and error flags enter dclk through two-flop synchronizers. Each path to a first stage is
# bounded to one period, so that a pointer never skews by more than one code across its bits.
set to_dclk_sources [get_cells {u_ctrl.cmd_wr_gray* u_ctrl.rsp_rd_gray* u_fifo.wr_aligned* u_fifo.wr_align_error*}]
set to_dclk_stages [get_pins {u_ctrl.u_sync_cmd_wr_gray.stage1*/D u_ctrl.u_sync_rsp_rd_gray.stage1*/D
  u_fifo.u_sync_wr_aligned.stage1*/D u_fifo.u_sync_wr_align_error.stage1*/D}]
set_max_delay 1000 -ignore_clock_latency -from $to_dclk_sources -to $to_dclk_stages
set_false_path -hold -from $to_dclk_sources -to $to_dclk_stages

# cclk to dclk: sample FIFO entries
# An entry's words, mark and lap bit are written together in cclk. The dclk read side takes them into
# the read register and into its alignment state (aligned flag, lap count and mark error) only while the
# synchronized write side is aligned. Over the allowed sysref captures an entry is read 2 to 7 cycles after
# it is written and 1 to 6 cycles before it is written again, so it is stable before the read and after it.
set sample_entries [get_cells {u_fifo.entry_live* u_fifo.entry_ref* u_fifo.entry_mark* u_fifo.entry_lap*}]
set sample_readers [get_pins {u_fifo.rd_live*/D u_fifo.rd_ref*/D u_fifo.rd_aligned*/D u_fifo.rd_lap*/D
  u_fifo.mark_error*/D}]
set_max_delay 1000 -ignore_clock_latency -from $sample_entries -to $sample_readers
set_false_path -hold -from $sample_entries -to $sample_readers

# cclk to dclk: command FIFO entries
# An entry is read into the execute register only once the synchronized write pointer has passed it.
set command_entries [get_cells {u_ctrl.cmd_mem*}]
set command_readers [get_pins {u_ctrl.ex_cmd*/D}]
set_max_delay 1000 -ignore_clock_latency -from $command_entries -to $command_readers
set_false_path -hold -from $command_entries -to $command_readers

# dclk to cclk: synchronizers
# The command FIFO's Gray read pointer, the response FIFO's Gray write pointer and the dclk side's
# out-of-reset flag enter cclk through two-flop synchronizers, bounded as above.
set to_cclk_sources [get_cells {u_ctrl.cmd_rd_gray* u_ctrl.rsp_wr_gray* u_ctrl.d_active*}]
set to_cclk_stages [get_pins {u_ctrl.u_sync_cmd_rd_gray.stage1*/D u_ctrl.u_sync_rsp_wr_gray.stage1*/D
  u_ctrl.u_sync_peer_active.stage1*/D}]
set_max_delay 1000 -ignore_clock_latency -from $to_cclk_sources -to $to_cclk_stages
set_false_path -hold -from $to_cclk_sources -to $to_cclk_stages

# dclk to cclk: response FIFO entries
# An entry is read into the response register only once the synchronized write pointer has passed it.
set response_entries [get_cells {u_ctrl.rsp_mem*}]
set response_readers [get_pins {u_ctrl.rsp_data*/D}]
set_max_delay 1000 -ignore_clock_latency -from $response_entries -to $response_readers
set_false_path -hold -from $response_entries -to $response_readers
