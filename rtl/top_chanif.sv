// Command and response interface of one channel

module top_chanif
  import dac_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        dclk_rst_n,
  output logic        in_reset,
  input  logic        pkt_cmd_valid,
  input  logic [31:0] pkt_cmd_data,
  output logic        pkt_cmd_ready,
  input  logic        learn_cmd_valid,
  input  logic [31:0] learn_cmd_data,
  output logic        learn_cmd_ready,
  output logic        cmd_valid,
  output logic [31:0] cmd_data,
  input  logic        cmd_ready,
  input  logic        rsp_valid,
  input  logic [39:0] rsp_data,
  output logic        rsp_ready,
  output logic        dump_valid,
  output logic [39:0] dump_data,
  input  logic        dump_ready,
  output logic        sts_valid,
  output logic [31:0] sts_data,
  input  logic        sts_ready
);

  logic        dclk_rst_sync;
  logic        rsp_held;
  logic [39:0] rsp_word;
  logic        rsp_is_answer;
  logic        rsp_taken;
  logic [1:0]  channel;

  assign channel = 2'(CHANNEL);

  // Synchronize the channel's dclk reset
  sync2 u_reset_sync (
    .clk(clk),
    .d  (dclk_rst_n),
    .q  (dclk_rst_sync)
  );

  assign in_reset = !dclk_rst_sync;

  // Hold one command for the partition, packet slot first
  // While the channel is in reset both slots are taken and dropped, so neither source waits on it.
  always_ff @(posedge clk) begin
    if (rst || in_reset) begin
      cmd_valid <= 1'b0;
    end else if (cmd_valid) begin
      if (cmd_ready) begin
        cmd_valid <= 1'b0;
      end
    end else if (pkt_cmd_valid) begin
      cmd_valid <= 1'b1;
      cmd_data <= pkt_cmd_data;
    end else if (learn_cmd_valid) begin
      cmd_valid <= 1'b1;
      cmd_data <= learn_cmd_data;
    end
  end

  assign pkt_cmd_ready = in_reset || !cmd_valid;
  assign learn_cmd_ready = in_reset || (!cmd_valid && !pkt_cmd_valid);

  // Hold one response word and pass it on by kind
  assign rsp_ready = !rst && !rsp_held;
  assign rsp_is_answer = rsp_word[RSP_ANSWER];
  assign rsp_taken = rsp_is_answer ? sts_ready : dump_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_held <= 1'b0;
    end else if (rsp_held) begin
      if (rsp_taken) begin
        rsp_held <= 1'b0;
      end
    end else if (rsp_valid) begin
      rsp_held <= 1'b1;
      rsp_word <= rsp_data;
    end
  end

  assign dump_valid = rsp_held && !rsp_is_answer;
  assign dump_data = rsp_word;

  // Format register answers for the status lane
  assign sts_valid = rsp_held && rsp_is_answer;
  assign sts_data = {STS_ANSWER, channel, 1'b1, 3'b0, rsp_word[RSP_REG_MSB:RSP_REG_LSB], 4'b0,
                     rsp_word[RSP_DATA_MSB:RSP_DATA_LSB]};

  // A held word stays until taken
  assert property (@(posedge clk) disable iff (rst !== 1'b0) rsp_held && !rsp_taken |=> rsp_held && $stable(rsp_word))
    else $error("response word dropped");

  // A command to the partition stays until accepted or the channel resets
  assert property (@(posedge clk) disable iff (rst !== 1'b0) cmd_valid && !cmd_ready && !in_reset |=> in_reset || (cmd_valid && $stable(cmd_data)))
    else $error("partition command dropped");

endmodule
