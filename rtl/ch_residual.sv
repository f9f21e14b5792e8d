// Residual, side sums and gain and offset loops

module ch_residual (
  input  logic             dclk,
  input  logic             rst,
  input  logic [23:0]      obs_data,
  input  logic [1:0][11:0] ref_sample,
  input  logic             acc_en,
  input  logic             win_end,
  input  logic             win_valid,
  input  logic             loop_en,
  input  logic             g_wr,
  input  logic [7:0]       g_wdata,
  input  logic             o_wr,
  input  logic [7:0]       o_wdata,
  output logic [7:0]       g_value,
  output logic [7:0]       o_value,
  output logic [15:0]      abs_sum,
  output logic [7:0][12:0] residual_copy_first,
  output logic [7:0][12:0] residual_copy_second,
  output logic [7:0][13:0] residual_copy_sum,
  output logic [7:0][13:0] residual_copy_difference
);

  localparam int COPIES = 8;
  localparam logic signed [7:0] LOOP_MAX = 8'sd127;
  localparam logic signed [7:0] LOOP_MIN = -8'sd128;

  logic [23:0]        obs_capture;
  logic signed [7:0]  gain;
  logic signed [7:0]  offset;
  logic signed [11:0] reference [2];
  logic signed [11:0] reference_stage8 [2];
  logic signed [19:0] product [2];
  logic [1:0]         negative_stage9;
  logic signed [12:0] estimate [2];
  logic [1:0]         negative_stage10;
  logic signed [11:0] observed [2];
  logic signed [13:0] difference [2];
  logic signed [12:0] residual [2];
  logic signed [13:0] sum_term;
  logic signed [13:0] difference_term;
  logic signed [13:0] signed_term [2];
  logic [12:0]        magnitude [2];
  logic signed [24:0] sum_r;
  logic signed [24:0] sum_rs;
  logic [23:0]        sum_abs;
  logic signed [24:0] sum_r_next;
  logic signed [24:0] sum_rs_next;
  logic [23:0]        sum_abs_next;
  logic               loop_step;
  logic               offset_up;
  logic               offset_down;
  logic               gain_up;
  logic               gain_down;

  // Saturate a difference to 13 bits signed
  function automatic logic signed [12:0] saturate(logic signed [13:0] value);
    if (value[13] != value[12]) begin
      return value[13] ? -13'sd4096 : 13'sd4095;
    end
    return value[12:0];
  endfunction

  // Scale the reference by the gain (stage 8)
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      reference[i] = {~ref_sample[i][11], ref_sample[i][10:0]};
    end
  end

  always_ff @(posedge dclk) begin
    for (int i = 0; i < 2; i++) begin
      reference_stage8[i] <= reference[i];
      product[i] <= gain * reference[i];
    end
  end

  // Add the scaled part and the offset (stage 9)
  // The product's ten fraction bits are dropped by an arithmetic shift, which rounds toward minus infinity.
  always_ff @(posedge dclk) begin
    for (int i = 0; i < 2; i++) begin
      estimate[i] <= 13'(20'(reference_stage8[i]) + (product[i] >>> 10) + 20'(offset));
      negative_stage9[i] <= reference_stage8[i][11];
    end
  end

  // Capture the observation in a bare register (stage 9)
  // It loads on the same edge as the DAC port register, so a loop of M cycles is matched by D = M.
  always_ff @(posedge dclk) begin
    obs_capture <= obs_data;
  end

  // Subtract and saturate the residual (stage 10)
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      observed[i] = {~obs_capture[12*i+11], obs_capture[12*i +: 11]};
      difference[i] = 14'(observed[i]) - 14'(estimate[i]);
    end
  end

  always_ff @(posedge dclk) begin
    for (int i = 0; i < 2; i++) begin
      residual[i] <= saturate(difference[i]);
      negative_stage10[i] <= negative_stage9[i];
    end
  end

  // Copy the residuals, their sum and their difference for the bank (stage 11)
  // A pair's term is r0, r1, r0 + r1 or r0 - r1, or none, possibly negated, so the copies carry all
  // four and each accumulator only selects and negates one of them.
  assign sum_term = 14'(residual[0]) + 14'(residual[1]);
  assign difference_term = 14'(residual[0]) - 14'(residual[1]);

  always_ff @(posedge dclk) begin
    for (int g = 0; g < COPIES; g++) begin
      residual_copy_first[g] <= residual[0];
      residual_copy_second[g] <= residual[1];
      residual_copy_sum[g] <= sum_term;
      residual_copy_difference[g] <= difference_term;
    end
  end

  // Form the side terms
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      signed_term[i] = negative_stage10[i] ? -14'(residual[i]) : 14'(residual[i]);
      magnitude[i] = residual[i][12] ? 13'(-residual[i]) : 13'(residual[i]);
    end
    sum_r_next = sum_r;
    sum_rs_next = sum_rs;
    sum_abs_next = sum_abs;
    if (acc_en) begin
      sum_r_next = sum_r + 25'(sum_term);
      sum_rs_next = sum_rs + 25'(signed_term[0]) + 25'(signed_term[1]);
      sum_abs_next = sum_abs + 24'(magnitude[0]) + 24'(magnitude[1]);
    end
  end

  // Accumulate the side sums (stage 11)
  // A window holds at most 1,024 accumulating cycles of two residuals, so 25 bits signed and 24 bits
  // unsigned cannot wrap.
  always_ff @(posedge dclk) begin
    if (rst || win_end) begin
      sum_r <= '0;
      sum_rs <= '0;
      sum_abs <= '0;
    end else begin
      sum_r <= sum_r_next;
      sum_rs <= sum_rs_next;
      sum_abs <= sum_abs_next;
    end
  end

  // Close the window: keep the loop directions and the magnitude sum
  always_ff @(posedge dclk) begin
    if (win_end) begin
      offset_up <= !sum_r_next[24] && (sum_r_next != '0);
      offset_down <= sum_r_next[24];
      gain_up <= !sum_rs_next[24] && (sum_rs_next != '0);
      gain_down <= sum_rs_next[24];
    end
  end

  always_ff @(posedge dclk) begin
    if (rst) begin
      loop_step <= 1'b0;
      abs_sum <= '0;
    end else begin
      loop_step <= win_end && win_valid && loop_en;
      if (win_end) begin
        abs_sum <= sum_abs_next[23] ? 16'hFFFF : sum_abs_next[22:7];
      end
    end
  end

  // Step the offset and gain loops one cycle after a valid window end; a register write wins
  always_ff @(posedge dclk) begin
    if (rst) begin
      offset <= '0;
    end else if (o_wr) begin
      offset <= o_wdata;
    end else if (loop_step && offset_up && offset != LOOP_MAX) begin
      offset <= offset + 8'sd1;
    end else if (loop_step && offset_down && offset != LOOP_MIN) begin
      offset <= offset - 8'sd1;
    end
  end

  always_ff @(posedge dclk) begin
    if (rst) begin
      gain <= '0;
    end else if (g_wr) begin
      gain <= g_wdata;
    end else if (loop_step && gain_up && gain != LOOP_MAX) begin
      gain <= gain + 8'sd1;
    end else if (loop_step && gain_down && gain != LOOP_MIN) begin
      gain <= gain - 8'sd1;
    end
  end

  assign g_value = gain;
  assign o_value = offset;

endmodule
