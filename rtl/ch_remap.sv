// Sample remapper and DAC port register

module ch_remap (
  input  logic         dclk,
  input  logic [95:0]  rd_live,
  output logic [607:0] dac_data
);

  localparam int SAMPLES = 8;
  localparam int THERMOMETER_CELLS = 31;
  localparam int BINARY_CELLS = 7;
  localparam int CELLS = THERMOMETER_CELLS + BINARY_CELLS;
  localparam int SAMPLE_PORT_BITS = 2 * CELLS;

  logic [SAMPLES-1:0][CELLS-1:0] cell_on;
  logic [607:0]                  encoded;

  // Split each sample into thermometer and binary cells (stage 7)
  always_ff @(posedge dclk) begin
    for (int s = 0; s < SAMPLES; s++) begin
      for (int c = 0; c < THERMOMETER_CELLS; c++) begin
        cell_on[s][c] <= rd_live[12*s+7 +: 5] > 5'(c);
      end
      cell_on[s][THERMOMETER_CELLS +: BINARY_CELLS] <= rd_live[12*s +: BINARY_CELLS];
    end
  end

  // Encode quad switching (stage 8)
  // Pair A carries the cell bit on even positions and its complement on odd ones, pair B the opposite,
  // so every cell fires exactly one pair per sample.
  always_ff @(posedge dclk) begin
    for (int s = 0; s < SAMPLES; s++) begin
      for (int c = 0; c < CELLS; c++) begin
        encoded[SAMPLE_PORT_BITS*s + 2*c] <= cell_on[s][c] ^ (s % 2 == 1);
        encoded[SAMPLE_PORT_BITS*s + 2*c + 1] <= !(cell_on[s][c] ^ (s % 2 == 1));
      end
    end
  end

  // Register the DAC port (stage 9)
  always_ff @(posedge dclk) begin
    dac_data <= encoded;
  end

endmodule
