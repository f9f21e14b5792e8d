// Correlation bank and window dump

module ch_corr #(
  parameter int NUM_ACC = 64
) (
  input  logic                  dclk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  learn_en,
  input  logic [7:0][12:0]      residual_copy_first,
  input  logic [7:0][12:0]      residual_copy_second,
  input  logic [7:0][13:0]      residual_copy_sum,
  input  logic [7:0][13:0]      residual_copy_difference,
  input  logic [63:0][1:0][1:0] pair_sign,
  input  logic                  acc_en,
  input  logic                  win_end,
  input  logic                  win_valid,
  input  logic [1:0]            phase,
  input  logic [2:0]            offset_j,
  input  logic                  sweep_end,
  input  logic [4:0]            win_num,
  output logic                  dump_valid,
  output logic [39:0]           dump_data,
  input  logic                  dump_ready
);

  localparam int PAIRS = 64;
  localparam int GROUPS = 8;
  localparam int INDEX_BITS = $clog2(NUM_ACC);
  localparam int STRIDE = PAIRS / NUM_ACC;

  logic                               bank_clk;
  logic                               side;
  logic                               side_offset;
  logic [NUM_ACC-1:0][1:0][1:0]       account_sign;
  logic [NUM_ACC-1:0]                 select_first;
  logic [NUM_ACC-1:0]                 select_second;
  logic [NUM_ACC-1:0]                 select_sum;
  logic [NUM_ACC-1:0]                 select_difference;
  logic [NUM_ACC-1:0]                 select_negate;
  logic [GROUPS-1:0]                  clear;
  logic [GROUPS-1:0]                  load;
  logic [GROUPS-1:0]                  shift;
  logic signed [23:0]                 accumulator [NUM_ACC];
  logic [23:0]                        snapshot [NUM_ACC];
  logic                               dump_busy;
  logic                               dump_transfer;
  logic                               dump_last;
  logic [INDEX_BITS-1:0]              dump_index;
  logic [5:0]                         dump_pair;
  logic [1:0]                         dump_phase;
  logic                               dump_sweep_end;
  logic [4:0]                         dump_window;

  // Accept 32 or 64 accumulators only
  // Any other count fails elaboration on the missing module below.
  if (NUM_ACC != 32 && NUM_ACC != PAIRS) begin : g_size_check
    num_acc_must_be_32_or_64 u_size_check ();
  end

  // Gate the bank clock
  // The gate opens one cycle after its enable, so win_end is added to clear the bank for a window whose
  // learning starts in its first cycle. It stays open while a dump drains, after learning is turned off.
  clk_gate u_gate (
    .clk    (dclk),
    .rst    (rst),
    .enable (learn_en || dump_busy || win_end),
    .scan_en(scan_en),
    .gclk   (bank_clk)
  );

  // Map accumulators to pairs, pair(k) = k at 64 and 2k + side at 32
  // Both observed positions have the parity of p - j, so only the pairs of that side switch in a
  // window.
  assign side = phase[0] ^ offset_j[0];
  assign side_offset = (NUM_ACC == PAIRS) ? 1'b0 : side;

  always_comb begin
    for (int k = 0; k < NUM_ACC; k++) begin
      account_sign[k] = pair_sign[STRIDE * k + int'(side_offset)];
    end
  end

  // Register each accumulator's term select (stage 11)
  // Sign codes are {switching, negative}. A pair switching at one position takes r0 or r1, at both
  // r0 + r1 when the signs agree and r0 - r1 when they differ. The term is negated when the first
  // switching sign is -1. With acc_en low no select is set.
  always_ff @(posedge bank_clk) begin
    for (int k = 0; k < NUM_ACC; k++) begin
      select_first[k] <= acc_en && account_sign[k][0][1] && !account_sign[k][1][1];
      select_second[k] <= acc_en && !account_sign[k][0][1] && account_sign[k][1][1];
      select_sum[k] <= acc_en && account_sign[k][0][1] && account_sign[k][1][1]
                       && (account_sign[k][0][0] == account_sign[k][1][0]);
      select_difference[k] <= acc_en && account_sign[k][0][1] && account_sign[k][1][1]
                              && (account_sign[k][0][0] != account_sign[k][1][0]);
      select_negate[k] <= acc_en && (account_sign[k][0][1] ? account_sign[k][0][0] : account_sign[k][1][0]);
    end
  end

  // Register the window end beside each group (stage 11)
  // The window signals refer to stage 10, where the residual register is, so the bank sees them one cycle late.
  always_ff @(posedge dclk) begin
    for (int g = 0; g < GROUPS; g++) begin
      clear[g] <= rst || win_end;
      load[g] <= win_end && win_valid;
      shift[g] <= dump_transfer;
    end
  end

  // Accumulate, saturating at 24 bits (stage 12)
  // The snapshot takes the value that includes the window's last cycle, in the cycle that clears the
  // accumulator, and then shifts toward word 0 once for every dump word taken.
  for (genvar k = 0; k < NUM_ACC; k++) begin : g_account
    localparam int GROUP = k * GROUPS / NUM_ACC;

    logic signed [13:0] term;
    logic signed [24:0] total;
    logic signed [23:0] saturated;
    logic [23:0]        next_word;

    assign term = ((select_first[k] ? 14'(signed'(residual_copy_first[GROUP])) : 14'd0)
                 | (select_second[k] ? 14'(signed'(residual_copy_second[GROUP])) : 14'd0)
                 | (select_sum[k] ? residual_copy_sum[GROUP] : 14'd0)
                 | (select_difference[k] ? residual_copy_difference[GROUP] : 14'd0))
                 ^ {14{select_negate[k]}};
    assign total = 25'(accumulator[k]) + 25'(term) + 25'(select_negate[k]);

    always_comb begin
      saturated = total[23:0];
      if (total[24] != total[23]) begin
        saturated = total[24] ? 24'sh800000 : 24'sh7FFFFF;
      end
    end

    if (k == NUM_ACC - 1) begin : g_tail
      assign next_word = snapshot[k];
    end else begin : g_chain
      assign next_word = snapshot[k + 1];
    end

    always_ff @(posedge bank_clk) begin
      if (clear[GROUP]) begin
        accumulator[k] <= '0;
      end else begin
        accumulator[k] <= saturated;
      end
    end

    always_ff @(posedge bank_clk) begin
      if (load[GROUP]) begin
        snapshot[k] <= saturated;
      end else if (shift[GROUP]) begin
        snapshot[k] <= next_word;
      end
    end

    // Check that one term at most is selected, and a negation only with a term
    a_select_one_term : assert property (@(posedge dclk)
      $onehot0({select_first[k], select_second[k], select_sum[k], select_difference[k]}));
    a_negate_with_term : assert property (@(posedge dclk)
      select_negate[k] |-> (select_first[k] || select_second[k] || select_sum[k] || select_difference[k]));

    // Check that a cycle with acc_en low adds nothing
    a_hold_without_acc_en : assert property (@(posedge dclk) disable iff (rst)
      (!$past(acc_en) && !clear[GROUP]) |=> accumulator[k] == $past(accumulator[k]));
  end

  // Sequence the dump, one word every two cycles at most
  // A valid window end starts the dump at stage 11; the snapshot loads at stage 12 and word 0 is
  // offered from then on. Each word taken shifts the snapshot one cycle later, while valid is low.
  assign dump_transfer = dump_valid && dump_ready;
  assign dump_last = dump_index == INDEX_BITS'(NUM_ACC - 1);

  always_ff @(posedge dclk) begin
    if (rst) begin
      dump_busy <= 1'b0;
      dump_valid <= 1'b0;
    end else if (win_end && win_valid) begin
      dump_busy <= 1'b1;
      dump_valid <= 1'b0;
    end else if (dump_transfer) begin
      dump_busy <= !dump_last;
      dump_valid <= 1'b0;
    end else if (dump_busy) begin
      dump_valid <= 1'b1;
    end
  end

  always_ff @(posedge dclk) begin
    if (win_end && win_valid) begin
      dump_index <= '0;
      dump_pair <= 6'(side_offset);
      dump_phase <= phase;
      dump_sweep_end <= sweep_end;
      dump_window <= win_num;
    end else if (dump_transfer) begin
      dump_index <= dump_index + 1'b1;
      dump_pair <= dump_pair + 6'(STRIDE);
    end
  end

  assign dump_data = {1'b0, dump_last, dump_phase, dump_pair, dump_sweep_end, dump_window, snapshot[0]};

  // Check the dump rate and that a dump has drained before the next one starts
  a_dump_rate : assert property (@(posedge dclk) disable iff (rst) dump_transfer |=> !dump_valid);

  a_dump_drained : assert property (@(posedge dclk) disable iff (rst)
    (win_end && win_valid) |-> !dump_busy || (dump_transfer && dump_last));

endmodule
