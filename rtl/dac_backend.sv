// Digital back end of the four-channel DAC

module dac_backend (
  input  logic          cclk,
  input  logic          cclk_rst_n,
  input  logic [383:0]  ing_data,
  input  logic          ing_sysref,
  input  logic [31:0]   pkt_data,
  input  logic          pkt_valid,
  output logic          pkt_ready,
  output logic [31:0]   sts_data,
  output logic          sts_valid,
  input  logic          dclk0,
  input  logic          dclk0_rst_n,
  output logic [607:0]  dac0_data,
  output logic [383:0]  dac0_trim,
  input  logic [23:0]   obs0_data,
  output logic [1:0]    obs0_phase,
  input  logic          dac0_sysref,
  input  logic          dclk1,
  input  logic          dclk1_rst_n,
  output logic [607:0]  dac1_data,
  output logic [383:0]  dac1_trim,
  input  logic [23:0]   obs1_data,
  output logic [1:0]    obs1_phase,
  input  logic          dac1_sysref,
  input  logic          dclk2,
  input  logic          dclk2_rst_n,
  output logic [607:0]  dac2_data,
  output logic [383:0]  dac2_trim,
  input  logic [23:0]   obs2_data,
  output logic [1:0]    obs2_phase,
  input  logic          dac2_sysref,
  input  logic          dclk3,
  input  logic          dclk3_rst_n,
  output logic [607:0]  dac3_data,
  output logic [383:0]  dac3_trim,
  input  logic [23:0]   obs3_data,
  output logic [1:0]    obs3_phase,
  input  logic          dac3_sysref,
  input  logic          scan_en,
  input  logic [21:0]   scan_in,
  output logic [21:0]   scan_out
);

  logic               cclk_rst_sync;
  logic               rst_next;
  logic               rst;

  logic [3:0][95:0]   ing_live;
  logic [3:0]         ing_flag;
  logic [3:0][95:0]   ref_word;
  logic [3:0]         parity_error;
  logic [3:0]         tag_error;
  logic [3:0][95:0]   smp_live;
  logic [3:0][95:0]   smp_ref;
  logic [3:0]         smp_sysref;

  logic [3:0]         cmd_valid;
  logic [3:0][31:0]   cmd_data;
  logic [3:0]         cmd_ready;
  logic [3:0]         rsp_valid;
  logic [3:0][39:0]   rsp_data;
  logic [3:0]         rsp_ready;

  logic [3:0]         in_reset;
  logic [3:0]         pkt_cmd_valid;
  logic [3:0][31:0]   pkt_cmd_data;
  logic [3:0]         pkt_cmd_ready;
  logic [3:0]         learn_cmd_valid;
  logic [3:0][31:0]   learn_cmd_data;
  logic [3:0]         learn_cmd_ready;
  logic [3:0]         dump_valid;
  logic [3:0][39:0]   dump_data;
  logic [3:0]         dump_ready;
  logic [3:0]         answer_valid;
  logic [3:0][31:0]   answer_data;
  logic [3:0]         answer_ready;

  logic [3:0]         read_valid;
  logic [3:0][7:0]    read_addr;
  logic [3:0]         read_ready;
  logic [3:0]         store_valid;
  logic [3:0][31:0]   store_data;
  logic [3:0]         store_last;
  logic [3:0]         store_ready;

  logic [3:0][5:0]    delay;
  logic [3:0]         engine_en;
  logic [3:0]         polarity;
  logic [3:0][15:0]   threshold;
  logic [3:0][3:0]    sweeps;
  logic [3:0]         engine_busy;
  logic [3:0][15:0]   updates;
  logic [3:0][15:0]   steps;

  // Synchronize the cclk reset and register it once more
  // The packet port's ready register takes the reset one cycle ahead of the logic, so that the ready
  // is low in every cycle in which the logic behind it is in reset.
  sync2 u_reset_sync (
    .clk(cclk),
    .d  (cclk_rst_n),
    .q  (cclk_rst_sync)
  );

  assign rst_next = !cclk_rst_sync;

  always_ff @(posedge cclk) begin
    rst <= rst_next;
  end

  // Channel 0
  top_ingress u_ing0 (
    .clk       (cclk),
    .ing_data  (ing_data[95:0]),
    .ing_sysref(ing_sysref),
    .live      (ing_live[0]),
    .sysref    (ing_flag[0])
  );

  top_refdelay u_ref0 (
    .clk         (cclk),
    .rst         (rst),
    .live        (ing_live[0]),
    .sysref      (ing_flag[0]),
    .delay       (delay[0]),
    .reference   (ref_word[0]),
    .parity_error(parity_error[0]),
    .tag_error   (tag_error[0])
  );

  top_boundary u_bnd0 (
    .clk       (cclk),
    .live      (ing_live[0]),
    .reference (ref_word[0]),
    .sysref    (ing_flag[0]),
    .smp_live  (smp_live[0]),
    .smp_ref   (smp_ref[0]),
    .smp_sysref(smp_sysref[0])
  );

  top_chanif #(
    .CHANNEL(0)
  ) u_chif0 (
    .clk            (cclk),
    .rst            (rst),
    .dclk_rst_n     (dclk0_rst_n),
    .in_reset       (in_reset[0]),
    .pkt_cmd_valid  (pkt_cmd_valid[0]),
    .pkt_cmd_data   (pkt_cmd_data[0]),
    .pkt_cmd_ready  (pkt_cmd_ready[0]),
    .learn_cmd_valid(learn_cmd_valid[0]),
    .learn_cmd_data (learn_cmd_data[0]),
    .learn_cmd_ready(learn_cmd_ready[0]),
    .cmd_valid      (cmd_valid[0]),
    .cmd_data       (cmd_data[0]),
    .cmd_ready      (cmd_ready[0]),
    .rsp_valid      (rsp_valid[0]),
    .rsp_data       (rsp_data[0]),
    .rsp_ready      (rsp_ready[0]),
    .dump_valid     (dump_valid[0]),
    .dump_data      (dump_data[0]),
    .dump_ready     (dump_ready[0]),
    .sts_valid      (answer_valid[0]),
    .sts_data       (answer_data[0]),
    .sts_ready      (answer_ready[0])
  );

  top_learn #(
    .CHANNEL(0)
  ) u_learn0 (
    .clk       (cclk),
    .rst       (rst),
    .channel_reset(in_reset[0]),
    .scan_en   (scan_en),
    .engine_en (engine_en[0]),
    .polarity  (polarity[0]),
    .threshold (threshold[0]),
    .sweeps    (sweeps[0]),
    .dump_valid(dump_valid[0]),
    .dump_data (dump_data[0]),
    .dump_ready(dump_ready[0]),
    .cmd_valid (learn_cmd_valid[0]),
    .cmd_data  (learn_cmd_data[0]),
    .cmd_ready (learn_cmd_ready[0]),
    .read_valid(read_valid[0]),
    .read_addr (read_addr[0]),
    .read_ready(read_ready[0]),
    .sts_valid (store_valid[0]),
    .sts_data  (store_data[0]),
    .sts_last  (store_last[0]),
    .sts_ready (store_ready[0]),
    .busy      (engine_busy[0]),
    .updates   (updates[0]),
    .steps     (steps[0])
  );

  dac_channel u_ch0 (
    .cclk      (cclk),
    .cclk_rst_n(cclk_rst_n),
    .smp_live  (smp_live[0]),
    .smp_ref   (smp_ref[0]),
    .smp_sysref(smp_sysref[0]),
    .cmd_valid (cmd_valid[0]),
    .cmd_data  (cmd_data[0]),
    .cmd_ready (cmd_ready[0]),
    .rsp_valid (rsp_valid[0]),
    .rsp_data  (rsp_data[0]),
    .rsp_ready (rsp_ready[0]),
    .dclk      (dclk0),
    .dclk_rst_n(dclk0_rst_n),
    .dac_data  (dac0_data),
    .dac_trim  (dac0_trim),
    .obs_data  (obs0_data),
    .obs_phase (obs0_phase),
    .dac_sysref(dac0_sysref),
    .scan_en   (scan_en),
    .scan_in   (scan_in[4:0]),
    .scan_out  (scan_out[4:0])
  );

  // Channel 1
  top_ingress u_ing1 (
    .clk       (cclk),
    .ing_data  (ing_data[191:96]),
    .ing_sysref(ing_sysref),
    .live      (ing_live[1]),
    .sysref    (ing_flag[1])
  );

  top_refdelay u_ref1 (
    .clk         (cclk),
    .rst         (rst),
    .live        (ing_live[1]),
    .sysref      (ing_flag[1]),
    .delay       (delay[1]),
    .reference   (ref_word[1]),
    .parity_error(parity_error[1]),
    .tag_error   (tag_error[1])
  );

  top_boundary u_bnd1 (
    .clk       (cclk),
    .live      (ing_live[1]),
    .reference (ref_word[1]),
    .sysref    (ing_flag[1]),
    .smp_live  (smp_live[1]),
    .smp_ref   (smp_ref[1]),
    .smp_sysref(smp_sysref[1])
  );

  top_chanif #(
    .CHANNEL(1)
  ) u_chif1 (
    .clk            (cclk),
    .rst            (rst),
    .dclk_rst_n     (dclk1_rst_n),
    .in_reset       (in_reset[1]),
    .pkt_cmd_valid  (pkt_cmd_valid[1]),
    .pkt_cmd_data   (pkt_cmd_data[1]),
    .pkt_cmd_ready  (pkt_cmd_ready[1]),
    .learn_cmd_valid(learn_cmd_valid[1]),
    .learn_cmd_data (learn_cmd_data[1]),
    .learn_cmd_ready(learn_cmd_ready[1]),
    .cmd_valid      (cmd_valid[1]),
    .cmd_data       (cmd_data[1]),
    .cmd_ready      (cmd_ready[1]),
    .rsp_valid      (rsp_valid[1]),
    .rsp_data       (rsp_data[1]),
    .rsp_ready      (rsp_ready[1]),
    .dump_valid     (dump_valid[1]),
    .dump_data      (dump_data[1]),
    .dump_ready     (dump_ready[1]),
    .sts_valid      (answer_valid[1]),
    .sts_data       (answer_data[1]),
    .sts_ready      (answer_ready[1])
  );

  top_learn #(
    .CHANNEL(1)
  ) u_learn1 (
    .clk       (cclk),
    .rst       (rst),
    .channel_reset(in_reset[1]),
    .scan_en   (scan_en),
    .engine_en (engine_en[1]),
    .polarity  (polarity[1]),
    .threshold (threshold[1]),
    .sweeps    (sweeps[1]),
    .dump_valid(dump_valid[1]),
    .dump_data (dump_data[1]),
    .dump_ready(dump_ready[1]),
    .cmd_valid (learn_cmd_valid[1]),
    .cmd_data  (learn_cmd_data[1]),
    .cmd_ready (learn_cmd_ready[1]),
    .read_valid(read_valid[1]),
    .read_addr (read_addr[1]),
    .read_ready(read_ready[1]),
    .sts_valid (store_valid[1]),
    .sts_data  (store_data[1]),
    .sts_last  (store_last[1]),
    .sts_ready (store_ready[1]),
    .busy      (engine_busy[1]),
    .updates   (updates[1]),
    .steps     (steps[1])
  );

  dac_channel u_ch1 (
    .cclk      (cclk),
    .cclk_rst_n(cclk_rst_n),
    .smp_live  (smp_live[1]),
    .smp_ref   (smp_ref[1]),
    .smp_sysref(smp_sysref[1]),
    .cmd_valid (cmd_valid[1]),
    .cmd_data  (cmd_data[1]),
    .cmd_ready (cmd_ready[1]),
    .rsp_valid (rsp_valid[1]),
    .rsp_data  (rsp_data[1]),
    .rsp_ready (rsp_ready[1]),
    .dclk      (dclk1),
    .dclk_rst_n(dclk1_rst_n),
    .dac_data  (dac1_data),
    .dac_trim  (dac1_trim),
    .obs_data  (obs1_data),
    .obs_phase (obs1_phase),
    .dac_sysref(dac1_sysref),
    .scan_en   (scan_en),
    .scan_in   (scan_in[9:5]),
    .scan_out  (scan_out[9:5])
  );

  // Channel 2
  top_ingress u_ing2 (
    .clk       (cclk),
    .ing_data  (ing_data[287:192]),
    .ing_sysref(ing_sysref),
    .live      (ing_live[2]),
    .sysref    (ing_flag[2])
  );

  top_refdelay u_ref2 (
    .clk         (cclk),
    .rst         (rst),
    .live        (ing_live[2]),
    .sysref      (ing_flag[2]),
    .delay       (delay[2]),
    .reference   (ref_word[2]),
    .parity_error(parity_error[2]),
    .tag_error   (tag_error[2])
  );

  top_boundary u_bnd2 (
    .clk       (cclk),
    .live      (ing_live[2]),
    .reference (ref_word[2]),
    .sysref    (ing_flag[2]),
    .smp_live  (smp_live[2]),
    .smp_ref   (smp_ref[2]),
    .smp_sysref(smp_sysref[2])
  );

  top_chanif #(
    .CHANNEL(2)
  ) u_chif2 (
    .clk            (cclk),
    .rst            (rst),
    .dclk_rst_n     (dclk2_rst_n),
    .in_reset       (in_reset[2]),
    .pkt_cmd_valid  (pkt_cmd_valid[2]),
    .pkt_cmd_data   (pkt_cmd_data[2]),
    .pkt_cmd_ready  (pkt_cmd_ready[2]),
    .learn_cmd_valid(learn_cmd_valid[2]),
    .learn_cmd_data (learn_cmd_data[2]),
    .learn_cmd_ready(learn_cmd_ready[2]),
    .cmd_valid      (cmd_valid[2]),
    .cmd_data       (cmd_data[2]),
    .cmd_ready      (cmd_ready[2]),
    .rsp_valid      (rsp_valid[2]),
    .rsp_data       (rsp_data[2]),
    .rsp_ready      (rsp_ready[2]),
    .dump_valid     (dump_valid[2]),
    .dump_data      (dump_data[2]),
    .dump_ready     (dump_ready[2]),
    .sts_valid      (answer_valid[2]),
    .sts_data       (answer_data[2]),
    .sts_ready      (answer_ready[2])
  );

  top_learn #(
    .CHANNEL(2)
  ) u_learn2 (
    .clk       (cclk),
    .rst       (rst),
    .channel_reset(in_reset[2]),
    .scan_en   (scan_en),
    .engine_en (engine_en[2]),
    .polarity  (polarity[2]),
    .threshold (threshold[2]),
    .sweeps    (sweeps[2]),
    .dump_valid(dump_valid[2]),
    .dump_data (dump_data[2]),
    .dump_ready(dump_ready[2]),
    .cmd_valid (learn_cmd_valid[2]),
    .cmd_data  (learn_cmd_data[2]),
    .cmd_ready (learn_cmd_ready[2]),
    .read_valid(read_valid[2]),
    .read_addr (read_addr[2]),
    .read_ready(read_ready[2]),
    .sts_valid (store_valid[2]),
    .sts_data  (store_data[2]),
    .sts_last  (store_last[2]),
    .sts_ready (store_ready[2]),
    .busy      (engine_busy[2]),
    .updates   (updates[2]),
    .steps     (steps[2])
  );

  dac_channel u_ch2 (
    .cclk      (cclk),
    .cclk_rst_n(cclk_rst_n),
    .smp_live  (smp_live[2]),
    .smp_ref   (smp_ref[2]),
    .smp_sysref(smp_sysref[2]),
    .cmd_valid (cmd_valid[2]),
    .cmd_data  (cmd_data[2]),
    .cmd_ready (cmd_ready[2]),
    .rsp_valid (rsp_valid[2]),
    .rsp_data  (rsp_data[2]),
    .rsp_ready (rsp_ready[2]),
    .dclk      (dclk2),
    .dclk_rst_n(dclk2_rst_n),
    .dac_data  (dac2_data),
    .dac_trim  (dac2_trim),
    .obs_data  (obs2_data),
    .obs_phase (obs2_phase),
    .dac_sysref(dac2_sysref),
    .scan_en   (scan_en),
    .scan_in   (scan_in[14:10]),
    .scan_out  (scan_out[14:10])
  );

  // Channel 3
  top_ingress u_ing3 (
    .clk       (cclk),
    .ing_data  (ing_data[383:288]),
    .ing_sysref(ing_sysref),
    .live      (ing_live[3]),
    .sysref    (ing_flag[3])
  );

  top_refdelay u_ref3 (
    .clk         (cclk),
    .rst         (rst),
    .live        (ing_live[3]),
    .sysref      (ing_flag[3]),
    .delay       (delay[3]),
    .reference   (ref_word[3]),
    .parity_error(parity_error[3]),
    .tag_error   (tag_error[3])
  );

  top_boundary u_bnd3 (
    .clk       (cclk),
    .live      (ing_live[3]),
    .reference (ref_word[3]),
    .sysref    (ing_flag[3]),
    .smp_live  (smp_live[3]),
    .smp_ref   (smp_ref[3]),
    .smp_sysref(smp_sysref[3])
  );

  top_chanif #(
    .CHANNEL(3)
  ) u_chif3 (
    .clk            (cclk),
    .rst            (rst),
    .dclk_rst_n     (dclk3_rst_n),
    .in_reset       (in_reset[3]),
    .pkt_cmd_valid  (pkt_cmd_valid[3]),
    .pkt_cmd_data   (pkt_cmd_data[3]),
    .pkt_cmd_ready  (pkt_cmd_ready[3]),
    .learn_cmd_valid(learn_cmd_valid[3]),
    .learn_cmd_data (learn_cmd_data[3]),
    .learn_cmd_ready(learn_cmd_ready[3]),
    .cmd_valid      (cmd_valid[3]),
    .cmd_data       (cmd_data[3]),
    .cmd_ready      (cmd_ready[3]),
    .rsp_valid      (rsp_valid[3]),
    .rsp_data       (rsp_data[3]),
    .rsp_ready      (rsp_ready[3]),
    .dump_valid     (dump_valid[3]),
    .dump_data      (dump_data[3]),
    .dump_ready     (dump_ready[3]),
    .sts_valid      (answer_valid[3]),
    .sts_data       (answer_data[3]),
    .sts_ready      (answer_ready[3])
  );

  top_learn #(
    .CHANNEL(3)
  ) u_learn3 (
    .clk       (cclk),
    .rst       (rst),
    .channel_reset(in_reset[3]),
    .scan_en   (scan_en),
    .engine_en (engine_en[3]),
    .polarity  (polarity[3]),
    .threshold (threshold[3]),
    .sweeps    (sweeps[3]),
    .dump_valid(dump_valid[3]),
    .dump_data (dump_data[3]),
    .dump_ready(dump_ready[3]),
    .cmd_valid (learn_cmd_valid[3]),
    .cmd_data  (learn_cmd_data[3]),
    .cmd_ready (learn_cmd_ready[3]),
    .read_valid(read_valid[3]),
    .read_addr (read_addr[3]),
    .read_ready(read_ready[3]),
    .sts_valid (store_valid[3]),
    .sts_data  (store_data[3]),
    .sts_last  (store_last[3]),
    .sts_ready (store_ready[3]),
    .busy      (engine_busy[3]),
    .updates   (updates[3]),
    .steps     (steps[3])
  );

  dac_channel u_ch3 (
    .cclk      (cclk),
    .cclk_rst_n(cclk_rst_n),
    .smp_live  (smp_live[3]),
    .smp_ref   (smp_ref[3]),
    .smp_sysref(smp_sysref[3]),
    .cmd_valid (cmd_valid[3]),
    .cmd_data  (cmd_data[3]),
    .cmd_ready (cmd_ready[3]),
    .rsp_valid (rsp_valid[3]),
    .rsp_data  (rsp_data[3]),
    .rsp_ready (rsp_ready[3]),
    .dclk      (dclk3),
    .dclk_rst_n(dclk3_rst_n),
    .dac_data  (dac3_data),
    .dac_trim  (dac3_trim),
    .obs_data  (obs3_data),
    .obs_phase (obs3_phase),
    .dac_sysref(dac3_sysref),
    .scan_en   (scan_en),
    .scan_in   (scan_in[19:15]),
    .scan_out  (scan_out[19:15])
  );

  // Decode packets and drive the status lane
  top_packet u_pkt (
    .clk         (cclk),
    .rst         (rst),
    .rst_next    (rst_next),
    .pkt_data    (pkt_data),
    .pkt_valid   (pkt_valid),
    .pkt_ready   (pkt_ready),
    .sts_data    (sts_data),
    .sts_valid   (sts_valid),
    .in_reset    (in_reset),
    .cmd_valid   (pkt_cmd_valid),
    .cmd_data    (pkt_cmd_data),
    .cmd_ready   (pkt_cmd_ready),
    .read_valid  (read_valid),
    .read_addr   (read_addr),
    .read_ready  (read_ready),
    .answer_valid(answer_valid),
    .answer_data (answer_data),
    .answer_ready(answer_ready),
    .store_valid (store_valid),
    .store_data  (store_data),
    .store_last  (store_last),
    .store_ready (store_ready),
    .delay       (delay),
    .engine_en   (engine_en),
    .polarity    (polarity),
    .threshold   (threshold),
    .sweeps      (sweeps),
    .parity_error(parity_error),
    .tag_error   (tag_error),
    .engine_busy (engine_busy),
    .updates     (updates),
    .steps       (steps)
  );

  // Tie off the top's own scan chains until they are stitched
  assign scan_out[21:20] = 2'b00;

endmodule
