// Replica remapper on the reference stream

module ch_replica (
  input  logic                  dclk,
  input  logic [95:0]           rd_ref,
  input  logic [2:0]            offset_j,
  input  logic [1:0]            phase,
  output logic [1:0][11:0]      ref_sample,
  output logic [63:0][1:0][1:0] pair_sign
);

  localparam int PAIRS = 64;
  localparam int THERMOMETER_PAIRS = 62;
  localparam int BINARY_PAIR_A = 62;
  localparam int BINARY_LOW_LEVEL = 15;
  localparam int BINARY_HIGH_LEVEL = 16;

  logic [95:12]      ref_previous;
  logic [15:0][11:0] ref_stream;
  logic [1:0][3:0]   stream_index;
  logic [1:0]        odd_stage7;
  logic [1:0][11:6]  sample_stage8;
  logic [1:0]        odd_stage8;
  logic [1:0][11:6]  sample_stage9;
  logic [1:0]        odd_stage9;
  logic [1:0][31:0]  level_stage10;
  logic [1:0]        binary_on_stage10;
  logic [1:0]        odd_stage10;
  logic [63:0][1:0]  switching;
  logic [63:0][1:0]  negative;
  logic [1:0][61:0]  thermometer_switching;
  logic [1:0][1:0]   binary_switching;

  // Keep the previous reference word
  // Its sample 0 is never picked, because the lowest index is 8 + 0 - 7.
  always_ff @(posedge dclk) begin
    ref_previous <= rd_ref[95:12];
  end

  // Pick the samples at positions p and p + 4, j samples back (stage 7)
  // The stream is the previous word followed by the current one, so index 8 + q - j is never negative,
  // and its low three bits are the sample's own port position. The phase is taken here, four cycles
  // ahead of the residual, so a window's first four cycles after a phase change still pick the old
  // positions and must lie within the guard.
  assign ref_stream = {rd_ref, ref_previous, 12'd0};
  assign stream_index[0] = 4'd8 + 4'(phase) - 4'(offset_j);
  assign stream_index[1] = stream_index[0] + 4'd4;

  always_ff @(posedge dclk) begin
    for (int i = 0; i < 2; i++) begin
      ref_sample[i] <= ref_stream[stream_index[i]];
      odd_stage7[i] <= stream_index[i][0];
    end
  end

  // Delay the cell bits and port parities to the residual's stage
  always_ff @(posedge dclk) begin
    for (int i = 0; i < 2; i++) begin
      sample_stage8[i] <= ref_sample[i][11:6];
    end
    odd_stage8 <= odd_stage7;
    sample_stage9 <= sample_stage8;
    odd_stage9 <= odd_stage8;
  end

  // Decode the thermometer level of each position (stage 10)
  always_ff @(posedge dclk) begin
    for (int i = 0; i < 2; i++) begin
      for (int level = 0; level < 32; level++) begin
        level_stage10[i][level] <= sample_stage9[i][11:7] == 5'(level);
      end
      binary_on_stage10[i] <= sample_stage9[i][6];
    end
    odd_stage10 <= odd_stage9;
  end

  // Form the edge signs of each position
  // A pair switches only at a port position of its own parity, and counts only where its cell is the
  // highest cell on (+1) or the lowest cell off (-1). The binary group counts only at the two middle
  // levels, with the sign of its largest cell, so that every pair sees a like share of the samples.
  // A pair can therefore count at one position and not at the other.
  always_comb begin
    for (int k = 0; k < PAIRS; k++) begin
      for (int i = 0; i < 2; i++) begin
        if (k >= BINARY_PAIR_A) begin
          switching[k][i] = ((k % 2 == 1) == odd_stage10[i])
                            && (level_stage10[i][BINARY_LOW_LEVEL] || level_stage10[i][BINARY_HIGH_LEVEL]);
          negative[k][i] = switching[k][i] && !binary_on_stage10[i];
        end else begin
          switching[k][i] = ((k % 2 == 1) == odd_stage10[i])
                            && (level_stage10[i][k / 2] || level_stage10[i][k / 2 + 1]);
          negative[k][i] = ((k % 2 == 1) == odd_stage10[i]) && level_stage10[i][k / 2];
        end
      end
    end
  end

  // Encode each sign as {switching, negative}: 2'b00 idle, 2'b10 for +1, 2'b11 for -1
  always_comb begin
    for (int k = 0; k < PAIRS; k++) begin
      for (int i = 0; i < 2; i++) begin
        pair_sign[k][i] = {switching[k][i], negative[k][i]};
      end
    end
  end

  // Check the sign codes: 2'b01 is not a code
  for (genvar k = 0; k < PAIRS; k++) begin : g_sign_check
    for (genvar i = 0; i < 2; i++) begin : g_position
      a_sign_code : assert property (@(posedge dclk) pair_sign[k][i][0] |-> pair_sign[k][i][1]);
    end
  end

  // Check that at most two thermometer pairs count at a position, and one binary pair
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      for (int k = 0; k < THERMOMETER_PAIRS; k++) begin
        thermometer_switching[i][k] = switching[k][i];
      end
      for (int k = 0; k < 2; k++) begin
        binary_switching[i][k] = switching[BINARY_PAIR_A + k][i];
      end
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_edge_check
    a_edge_count : assert property (@(posedge dclk) 1'b1 |=> $countones(thermometer_switching[i]) <= 2);
    a_binary_side : assert property (@(posedge dclk) 1'b1 |=> $onehot0(binary_switching[i]));
  end

endmodule
