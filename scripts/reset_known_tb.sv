// Known outputs after reset, four-state

`timescale 1ns/1ps

module reset_known_tb;

  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 24;
  localparam int WATCH_CYCLES = 256;

  logic          cclk = 1'b0;
  logic          cclk_rst_n = 1'b0;
  logic [383:0]  ing_data = '0;
  logic          ing_sysref = 1'b0;
  logic [31:0]   pkt_data = '0;
  logic          pkt_valid = 1'b0;
  wire           pkt_ready;
  wire  [31:0]   sts_data;
  wire           sts_valid;
  logic [3:0]    dclk = '0;
  logic [3:0]    dclk_rst_n = '0;
  wire  [607:0]  dac_data [4];
  wire  [383:0]  dac_trim [4];
  logic [23:0]   obs_data [4] = '{default: 24'h800800};
  wire  [1:0]    obs_phase [4];
  logic [3:0]    dac_sysref = '0;
  logic          scan_en = 1'b0;
  logic [21:0]   scan_in = '0;
  wire  [21:0]   scan_out;
  int            checks = 0;
  int            unknown = 0;
  bit            watching = 1'b0;

  dac_backend dut (
    .cclk       (cclk),
    .cclk_rst_n (cclk_rst_n),
    .ing_data   (ing_data),
    .ing_sysref (ing_sysref),
    .pkt_data   (pkt_data),
    .pkt_valid  (pkt_valid),
    .pkt_ready  (pkt_ready),
    .sts_data   (sts_data),
    .sts_valid  (sts_valid),
    .dclk0      (dclk[0]),
    .dclk0_rst_n(dclk_rst_n[0]),
    .dac0_data  (dac_data[0]),
    .dac0_trim  (dac_trim[0]),
    .obs0_data  (obs_data[0]),
    .obs0_phase (obs_phase[0]),
    .dac0_sysref(dac_sysref[0]),
    .dclk1      (dclk[1]),
    .dclk1_rst_n(dclk_rst_n[1]),
    .dac1_data  (dac_data[1]),
    .dac1_trim  (dac_trim[1]),
    .obs1_data  (obs_data[1]),
    .obs1_phase (obs_phase[1]),
    .dac1_sysref(dac_sysref[1]),
    .dclk2      (dclk[2]),
    .dclk2_rst_n(dclk_rst_n[2]),
    .dac2_data  (dac_data[2]),
    .dac2_trim  (dac_trim[2]),
    .obs2_data  (obs_data[2]),
    .obs2_phase (obs_phase[2]),
    .dac2_sysref(dac_sysref[2]),
    .dclk3      (dclk[3]),
    .dclk3_rst_n(dclk_rst_n[3]),
    .dac3_data  (dac_data[3]),
    .dac3_trim  (dac_trim[3]),
    .obs3_data  (obs_data[3]),
    .obs3_phase (obs_phase[3]),
    .dac3_sysref(dac_sysref[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Run cclk and the four dclks at 1 GHz, each dclk at its own phase
  always #0.5 cclk = ~cclk;

  initial begin
    #0.13;
    forever #0.5 dclk[0] = ~dclk[0];
  end

  initial begin
    #0.37;
    forever #0.5 dclk[1] = ~dclk[1];
  end

  initial begin
    #0.61;
    forever #0.5 dclk[2] = ~dclk[2];
  end

  initial begin
    #0.89;
    forever #0.5 dclk[3] = ~dclk[3];
  end

  // Check the control outputs of the cclk side at every cclk edge
  always @(posedge cclk) begin
    if (watching) begin
      checks++;
      if ($isunknown(pkt_ready)) report("pkt_ready", "");
      if ($isunknown(sts_valid)) report("sts_valid", "");
      if ($isunknown(scan_out)) report("scan_out", $sformatf("%b", scan_out));
      if ($isunknown(dut.u_ch0.cmd_valid)) report("u_ch0.cmd_valid", "");
      if ($isunknown(dut.u_ch1.cmd_valid)) report("u_ch1.cmd_valid", "");
      if ($isunknown(dut.u_ch2.cmd_valid)) report("u_ch2.cmd_valid", "");
      if ($isunknown(dut.u_ch3.cmd_valid)) report("u_ch3.cmd_valid", "");
      if ($isunknown(dut.u_ch0.rsp_valid)) report("u_ch0.rsp_valid", "");
      if ($isunknown(dut.u_ch1.rsp_valid)) report("u_ch1.rsp_valid", "");
      if ($isunknown(dut.u_ch2.rsp_valid)) report("u_ch2.rsp_valid", "");
      if ($isunknown(dut.u_ch3.rsp_valid)) report("u_ch3.rsp_valid", "");
    end
  end

  // Check each channel's DAC side at its own dclk edge
  for (genvar channel = 0; channel < 4; channel++) begin : g_watch
    always @(posedge dclk[channel]) begin
      if (watching) begin
        checks++;
        if ($isunknown(dac_data[channel])) report($sformatf("dac%0d_data", channel), unknown_bits(dac_data[channel]));
        if ($isunknown(dac_trim[channel])) report($sformatf("dac%0d_trim", channel), unknown_bits(dac_trim[channel]));
        if ($isunknown(obs_phase[channel])) report($sformatf("obs%0d_phase", channel), "");
      end
    end
  end

  // Print the first few unknowns of each output
  int reported [string];

  function automatic void report(string name, string detail);
    unknown++;
    if (!reported.exists(name)) reported[name] = 0;
    reported[name]++;
    if (reported[name] <= 2) $display("reset_known: FAIL %s unknown at %0.1f ns %s", name, $realtime, detail);
  endfunction

  function automatic string unknown_bits(logic [607:0] value);
    int count = 0;
    int first = -1;
    for (int i = 0; i < 608; i++) begin
      if ($isunknown(value[i])) begin
        count++;
        if (first < 0) first = i;
      end
    end
    return $sformatf("(%0d bits, first bit %0d)", count, first);
  endfunction

  // Reset every domain, release, then watch; align once and watch again
  initial begin
    $display("reset_known: every reset asserted for %0d cycles, learning off", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge cclk);
    #0.2;
    cclk_rst_n = 1'b1;
    dclk_rst_n = '1;
    $display("reset_known: resets released at %0.1f ns", $realtime);
    repeat (SETTLE_CYCLES) @(posedge cclk);
    watching = 1'b1;
    $display("reset_known: watching the control outputs from %0.1f ns", $realtime);
    repeat (WATCH_CYCLES) @(posedge cclk);

    // One sysref in every domain, so that the read sides align and the DAC ports leave the idle code
    $display("reset_known: sysref to the ingress and to every channel at %0.1f ns", $realtime);
    @(negedge cclk);
    ing_sysref = 1'b1;
    dac_sysref = '1;
    @(negedge cclk);
    ing_sysref = 1'b0;
    dac_sysref = '0;
    repeat (WATCH_CYCLES) @(posedge cclk);

    $display("reset_known: %0d checks, %0d unknown outputs", checks, unknown);
    if (checks == 0 || unknown != 0) begin
      $error("reset_known: FAIL");
    end else begin
      $display("reset_known: PASS");
    end
    $finish;
  end

endmodule
