// Trim codes, dither and trim port

module ch_trim
  import dac_pkg::*;
(
  input  logic         dclk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         step_valid,
  input  logic [5:0]   step_pair,
  input  logic         step_up,
  input  logic         twr_valid,
  input  logic [5:0]   twr_pair,
  input  logic [5:0]   twr_code,
  input  logic         mean_hold,
  input  logic         dither_en,
  input  logic [5:0]   rd_pair,
  output logic [5:0]   rd_code,
  output logic [383:0] dac_trim
);

  logic        request;
  logic        code_clk;
  logic        req_step;
  logic        req_write;
  logic        req_hold;
  logic [5:0]  req_pair;
  logic        req_up;
  logic [5:0]  req_code;
  logic [5:0]  code [64];
  logic [5:0]  code_next [64];
  logic [63:0] move;
  logic [63:0] up;
  logic [8:0]  part_a [4];
  logic [8:0]  part_b [4];
  logic [8:0]  part_a_next [4];
  logic [8:0]  part_b_next [4];
  logic [10:0] total_a;
  logic [10:0] total_b;
  logic [11:0] total;
  logic        hold_up;
  logic        hold_down;
  logic [63:0] lfsr;
  logic        lfsr_feedback;

  // Gate the code registers. They are clocked one cycle after a request, and during reset.
  assign request = step_valid | twr_valid | mean_hold;

  clk_gate u_gate (
    .clk    (dclk),
    .rst    (rst),
    .enable (request),
    .scan_en(scan_en),
    .gclk   (code_clk)
  );

  // Register the request beside the gate
  always_ff @(posedge dclk) begin
    if (rst) begin
      req_step <= 1'b0;
      req_write <= 1'b0;
      req_hold <= 1'b0;
    end else begin
      req_step <= step_valid;
      req_write <= twr_valid;
      req_hold <= mean_hold;
    end
    req_pair <= step_valid ? step_pair : twr_pair;
    req_up <= step_up;
    req_code <= twr_code;
  end

  // Sum all 64 codes in two stages. A mean hold sees every request made at least three cycles
  // before it, so the command side keeps the two cycles before a hold free of requests.
  // The hold takes the mean of both sides together. The sides learn in alternate windows, so the gain
  // loop cannot absorb a delay common to one side, and holding each side apart would undo its trim.
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      part_a_next[g] = '0;
      part_b_next[g] = '0;
      for (int i = 0; i < 8; i++) begin
        part_a_next[g] = part_a_next[g] + 9'(code[16 * g + 2 * i]);
        part_b_next[g] = part_b_next[g] + 9'(code[16 * g + 2 * i + 1]);
      end
    end
  end

  assign total_a = 11'(part_a[0]) + 11'(part_a[1]) + 11'(part_a[2]) + 11'(part_a[3]);
  assign total_b = 11'(part_b[0]) + 11'(part_b[1]) + 11'(part_b[2]) + 11'(part_b[3]);
  assign total = 12'(total_a) + 12'(total_b);

  always_ff @(posedge dclk) begin
    part_a <= part_a_next;
    part_b <= part_b_next;
    hold_down <= total >= 12'(HOLD_DOWN_SUM);
    hold_up <= total <= 12'(HOLD_UP_SUM);
  end

  // Apply a step, a write or a mean hold, saturating at 0 and 63
  always_comb begin
    for (int k = 0; k < 64; k++) begin
      move[k] = 1'b0;
      up[k] = req_up;
      if (req_hold) begin
        move[k] = hold_up | hold_down;
        up[k] = hold_up;
      end else if (req_step) begin
        move[k] = req_pair == 6'(k);
      end
      code_next[k] = code[k];
      if (move[k] & up[k] & (code[k] != CODE_MAX)) begin
        code_next[k] = code[k] + 6'd1;
      end
      if (move[k] & ~up[k] & (code[k] != 6'd0)) begin
        code_next[k] = code[k] - 6'd1;
      end
      if (req_write & (req_pair == 6'(k))) begin
        code_next[k] = req_code;
      end
    end
  end

  always_ff @(posedge code_clk) begin
    for (int k = 0; k < 64; k++) begin
      if (rst) begin
        code[k] <= CODE_MID;
      end else begin
        code[k] <= code_next[k];
      end
    end
  end

  // Read one code back
  always_ff @(posedge dclk) begin
    rd_code <= code[rd_pair];
  end

  // Step the dither sequence
  assign lfsr_feedback = lfsr[63] ^ lfsr[62] ^ lfsr[60] ^ lfsr[59];

  always_ff @(posedge dclk) begin
    if (rst) begin
      lfsr <= 64'd1;
    end else begin
      lfsr <= {lfsr[62:0], lfsr_feedback};
    end
  end

  // Register the trim port, code plus dither saturated at 63
  always_ff @(posedge dclk) begin
    for (int k = 0; k < 64; k++) begin
      if (dither_en & lfsr[k] & (code[k] != CODE_MAX)) begin
        dac_trim[6 * k +: 6] <= code[k] + 6'd1;
      end else begin
        dac_trim[6 * k +: 6] <= code[k];
      end
    end
  end

  // Assertions

  // One request at a time
  a_one_request_step : assert property (@(posedge dclk) disable iff (rst) step_valid |-> !twr_valid && !mean_hold);
  a_one_request_write : assert property (@(posedge dclk) disable iff (rst) twr_valid |-> !mean_hold);

  // The side sums must have settled on every earlier request
  a_hold_spacing : assert property (@(posedge dclk) disable iff (rst)
    mean_hold |-> !$past(request, 1) && !$past(request, 2));

endmodule
