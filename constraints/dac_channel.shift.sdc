# dac_channel scan shift mode
# Times in ps, capacitance in fF (the ASAP7 library units).

# clocks
# The tester drives every clock port at 100 MHz while it shifts.
create_clock -name cclk -period 10000 [get_ports cclk]
create_clock -name dclk -period 10000 [get_ports dclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# mode
# Shift mode holds scan_en at 1, so every scan flop loads its scan input and the clock gates stay open.
set_case_analysis 1 [get_ports scan_en]

# port loads and drivers
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# cclk interface to the top, 40% of the period against the mean arrival at the cclk registers
source /opt/signoff/sdc.tcl
set cclk_mean [at_mean_arrival cclk]
set cclk_inputs [get_ports {smp_live smp_ref smp_sysref cmd_valid cmd_data rsp_ready}]
set cclk_outputs [get_ports {cmd_ready rsp_valid rsp_data}]
set_input_delay {*}$cclk_mean -max 4000 $cclk_inputs
set_input_delay {*}$cclk_mean -min 0 $cclk_inputs
set_output_delay {*}$cclk_mean -max 4000 $cclk_outputs
set_output_delay {*}$cclk_mean -min 0 $cclk_outputs

# DAC core interface, 40% of the period against the dclk pin edge
set_output_delay -clock dclk -max 4000 [get_ports {dac_data dac_trim obs_phase}]
set_output_delay -clock dclk -min 0 [get_ports {dac_data dac_trim obs_phase}]
set_input_delay -clock dclk -max 4000 [get_ports {obs_data dac_sysref}]
set_input_delay -clock dclk -min 0 [get_ports {obs_data dac_sysref}]

# scan ports, 40% of the period against their chain's clock
# Chain 0 is clocked by cclk and chains 1 to 4 by dclk; scan_en reaches both.
set dclk_mean [at_mean_arrival dclk]
set_input_delay {*}$cclk_mean -max 4000 [get_ports {scan_en scan_in[0]}]
set_input_delay {*}$cclk_mean -min 0 [get_ports {scan_en scan_in[0]}]
set_input_delay {*}$dclk_mean -max 4000 [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set_input_delay {*}$dclk_mean -min 0 [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set_input_delay {*}$dclk_mean -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$dclk_mean -min 0 -add_delay [get_ports scan_en]
set_output_delay {*}$cclk_mean -max 4000 [get_ports {scan_out[0]}]
set_output_delay {*}$cclk_mean -min 0 [get_ports {scan_out[0]}]
set_output_delay {*}$dclk_mean -max 4000 [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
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
