// DAC channel partition

module dac_channel #(
  parameter int NUM_ACC = dac_pkg::NUM_ACC
) (
  // north edge
  input  logic [95:0]  smp_live,
  input  logic [95:0]  smp_ref,
  input  logic         smp_sysref,
  input  logic         cmd_valid,
  input  logic [31:0]  cmd_data,
  output logic         cmd_ready,
  output logic         rsp_valid,
  output logic [39:0]  rsp_data,
  input  logic         rsp_ready,
  input  logic         cclk,
  input  logic         cclk_rst_n,
  input  logic         scan_en,
  input  logic [4:0]   scan_in,
  output logic [4:0]   scan_out,

  // south edge
  output logic [607:0] dac_data,
  output logic [383:0] dac_trim,
  input  logic [23:0]  obs_data,
  output logic [1:0]   obs_phase,
  input  logic         dac_sysref,
  input  logic         dclk,
  input  logic         dclk_rst_n
);

  // resets and arms
  logic wr_rst;
  logic wr_arm;
  logic rd_rst;
  logic rd_arm;

  // sample FIFO
  logic [95:0] rd_live;
  logic [95:0] rd_ref;
  logic        rd_aligned;
  logic        rd_waiting;
  logic        rd_align_error;
  logic        mark_error;
  logic        wr_waiting_sync;
  logic        wr_align_error_sync;

  // configuration
  logic        learn_en;
  logic        loop_en;
  logic        dither_en;
  logic [2:0]  offset_j;
  logic        g_wr;
  logic [7:0]  g_wdata;
  logic        o_wr;
  logic [7:0]  o_wdata;
  logic [7:0]  g_value;
  logic [7:0]  o_value;
  logic [15:0] abs_sum;

  // window sequence
  logic       win_end;
  logic       win_valid;
  logic       acc_en;
  logic [1:0] phase;
  logic       sweep_end;
  logic [4:0] win_num;

  // dump
  logic        dump_valid;
  logic [39:0] dump_data;
  logic        dump_ready;

  // trims
  logic       step_valid;
  logic [5:0] step_pair;
  logic       step_up;
  logic       twr_valid;
  logic [5:0] twr_pair;
  logic [5:0] twr_code;
  logic       mean_hold;
  logic [5:0] trim_rd_pair;
  logic [5:0] trim_rd_code;

  // datapath
  logic [1:0][11:0]      ref_sample;
  logic [63:0][1:0][1:0] pair_sign;
  logic [7:0][12:0]      residual_copy_first;
  logic [7:0][12:0]      residual_copy_second;
  logic [7:0][13:0]      residual_copy_sum;
  logic [7:0][13:0]      residual_copy_difference;

  // Scan chains are stitched after placement
  assign scan_out = '0;

  ch_fifo u_fifo (
    .cclk               (cclk),
    .wr_rst             (wr_rst),
    .smp_live           (smp_live),
    .smp_ref            (smp_ref),
    .smp_sysref         (smp_sysref),
    .wr_arm             (wr_arm),
    .wr_waiting         (),
    .wr_aligned         (),
    .wr_align_error     (),
    .dclk               (dclk),
    .rd_rst             (rd_rst),
    .dac_sysref         (dac_sysref),
    .rd_arm             (rd_arm),
    .rd_live            (rd_live),
    .rd_ref             (rd_ref),
    .rd_aligned         (rd_aligned),
    .rd_waiting         (rd_waiting),
    .rd_align_error     (rd_align_error),
    .mark_error         (mark_error),
    .wr_waiting_sync    (wr_waiting_sync),
    .wr_align_error_sync(wr_align_error_sync)
  );

  // Stages count from the ingress register: FIFO read 6, DAC port 9, residual 10, bank 12.
  // The window signals of u_ctrl refer to stage 10.
  ch_remap u_remap (
    .dclk    (dclk),
    .rd_live (rd_live),
    .dac_data(dac_data)
  );

  ch_replica u_replica (
    .dclk      (dclk),
    .rd_ref    (rd_ref),
    .offset_j  (offset_j),
    .phase     (phase),
    .ref_sample(ref_sample),
    .pair_sign (pair_sign)
  );

  ch_residual u_residual (
    .dclk                    (dclk),
    .rst                     (rd_rst),
    .obs_data                (obs_data),
    .ref_sample              (ref_sample),
    .acc_en                  (acc_en),
    .win_end                 (win_end),
    .win_valid               (win_valid),
    .loop_en                 (loop_en),
    .g_wr                    (g_wr),
    .g_wdata                 (g_wdata),
    .o_wr                    (o_wr),
    .o_wdata                 (o_wdata),
    .g_value                 (g_value),
    .o_value                 (o_value),
    .abs_sum                 (abs_sum),
    .residual_copy_first     (residual_copy_first),
    .residual_copy_second    (residual_copy_second),
    .residual_copy_sum       (residual_copy_sum),
    .residual_copy_difference(residual_copy_difference)
  );

  ch_corr #(
    .NUM_ACC(NUM_ACC)
  ) u_corr (
    .dclk                    (dclk),
    .rst                     (rd_rst),
    .scan_en                 (scan_en),
    .learn_en                (learn_en),
    .residual_copy_first     (residual_copy_first),
    .residual_copy_second    (residual_copy_second),
    .residual_copy_sum       (residual_copy_sum),
    .residual_copy_difference(residual_copy_difference),
    .pair_sign               (pair_sign),
    .acc_en                  (acc_en),
    .win_end                 (win_end),
    .win_valid               (win_valid),
    .phase                   (phase),
    .offset_j                (offset_j),
    .sweep_end               (sweep_end),
    .win_num                 (win_num),
    .dump_valid              (dump_valid),
    .dump_data               (dump_data),
    .dump_ready              (dump_ready)
  );

  ch_trim u_trim (
    .dclk      (dclk),
    .rst       (rd_rst),
    .scan_en   (scan_en),
    .step_valid(step_valid),
    .step_pair (step_pair),
    .step_up   (step_up),
    .twr_valid (twr_valid),
    .twr_pair  (twr_pair),
    .twr_code  (twr_code),
    .mean_hold (mean_hold),
    .dither_en (dither_en),
    .rd_pair   (trim_rd_pair),
    .rd_code   (trim_rd_code),
    .dac_trim  (dac_trim)
  );

  ch_ctrl #(
    .NUM_ACC(NUM_ACC)
  ) u_ctrl (
    .cclk               (cclk),
    .cclk_rst_n         (cclk_rst_n),
    .cmd_valid          (cmd_valid),
    .cmd_data           (cmd_data),
    .cmd_ready          (cmd_ready),
    .rsp_valid          (rsp_valid),
    .rsp_data           (rsp_data),
    .rsp_ready          (rsp_ready),
    .wr_rst             (wr_rst),
    .wr_arm             (wr_arm),
    .dclk               (dclk),
    .dclk_rst_n         (dclk_rst_n),
    .rd_rst             (rd_rst),
    .rd_arm             (rd_arm),
    .learn_en           (learn_en),
    .loop_en            (loop_en),
    .dither_en          (dither_en),
    .win_len            (),
    .guard              (),
    .offset_j           (offset_j),
    .g_wr               (g_wr),
    .g_wdata            (g_wdata),
    .o_wr               (o_wr),
    .o_wdata            (o_wdata),
    .g_value            (g_value),
    .o_value            (o_value),
    .abs_sum            (abs_sum),
    .rd_aligned         (rd_aligned),
    .rd_waiting         (rd_waiting),
    .rd_align_error     (rd_align_error),
    .mark_error         (mark_error),
    .wr_waiting_sync    (wr_waiting_sync),
    .wr_align_error_sync(wr_align_error_sync),
    .win_end            (win_end),
    .win_valid          (win_valid),
    .acc_en             (acc_en),
    .phase              (phase),
    .sweep_end          (sweep_end),
    .win_num            (win_num),
    .obs_phase          (obs_phase),
    .dump_valid         (dump_valid),
    .dump_data          (dump_data),
    .dump_ready         (dump_ready),
    .step_valid         (step_valid),
    .step_pair          (step_pair),
    .step_up            (step_up),
    .twr_valid          (twr_valid),
    .twr_pair           (twr_pair),
    .twr_code           (twr_code),
    .mean_hold          (mean_hold),
    .trim_rd_pair       (trim_rd_pair),
    .trim_rd_code       (trim_rd_code)
  );

endmodule
