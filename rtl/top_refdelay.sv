// Reference delay of one channel

module top_refdelay
  import dac_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic [95:0] live,
  input  logic        sysref,
  input  logic [5:0]  delay,
  output logic [95:0] reference,
  output logic        parity_error,
  output logic        tag_error
);

  logic [5:0]  write_addr;
  logic [5:0]  read_addr;
  logic [5:0]  read_addr_used;
  logic [5:0]  read_addr_check;
  logic [5:0]  delay_used;
  logic [6:0]  fill_count;
  logic        check_enable;
  logic [7:0]  write_parity;
  logic [11:0] write_tag;
  logic [63:0] write_lo;
  logic [63:0] write_hi;
  logic [63:0] read_lo;
  logic [63:0] read_hi;
  logic [63:0] held_lo;
  logic [63:0] held_hi;
  logic [7:0]  held_parity;
  logic [7:0]  check_parity;
  logic        tag_match;

  // Clamp the delay to the shortest the pipeline supports
  always_ff @(posedge clk) begin
    if (rst) begin
      delay_used <= DELAY_RESET;
    end else if (delay < DELAY_MIN) begin
      delay_used <= DELAY_MIN;
    end else begin
      delay_used <= delay;
    end
  end

  // Count the write and read addresses
  // The ingress word is written one edge after capture and read two edges before it reaches the
  // boundary register, so the read address leads the write address by three words less the delay.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_addr <= '0;
      read_addr <= '0;
    end else begin
      write_addr <= write_addr + 6'd1;
      read_addr <= write_addr + 6'd3 - delay_used;
    end
  end

  // Build the words with parity and tag
  always_comb begin
    for (int s = 0; s < WORD_SAMPLES; s++) begin
      write_parity[s] = ^live[SAMPLE_BITS*s +: SAMPLE_BITS];
    end
  end

  assign write_tag = {5'b0, sysref, write_addr};
  assign write_lo = {write_tag, write_parity[3:0], live[47:0]};
  assign write_hi = {write_tag, write_parity[7:4], live[95:48]};

  mem_tp64x64 u_mem_lo (
    .wclk (clk),
    .wen  (1'b1),
    .waddr(write_addr),
    .wdata(write_lo),
    .rclk (clk),
    .ren  (1'b1),
    .raddr(read_addr),
    .rdata(read_lo)
  );

  mem_tp64x64 u_mem_hi (
    .wclk (clk),
    .wen  (1'b1),
    .waddr(write_addr),
    .wdata(write_hi),
    .rclk (clk),
    .ren  (1'b1),
    .raddr(read_addr),
    .rdata(read_hi)
  );

  // Register the read words
  always_ff @(posedge clk) begin
    held_lo <= read_lo;
    held_hi <= read_hi;
    read_addr_used <= read_addr;
    read_addr_check <= read_addr_used;
  end

  assign reference = {held_hi[47:0], held_lo[47:0]};

  // Check parity and tags once every address has been written since reset
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_count <= '0;
    end else if (!fill_count[6]) begin
      fill_count <= fill_count + 7'd1;
    end
  end

  assign check_enable = fill_count[6];
  assign held_parity = {held_hi[51:48], held_lo[51:48]};

  always_comb begin
    for (int s = 0; s < WORD_SAMPLES; s++) begin
      check_parity[s] = ^reference[SAMPLE_BITS*s +: SAMPLE_BITS];
    end
  end

  assign tag_match = (held_lo[63:59] == 5'b0) && (held_hi[63:59] == 5'b0)
                  && (held_lo[57:52] == read_addr_check) && (held_hi[57:52] == read_addr_check)
                  && (held_lo[58] == held_hi[58]);

  always_ff @(posedge clk) begin
    if (rst) begin
      parity_error <= 1'b0;
      tag_error <= 1'b0;
    end else begin
      parity_error <= check_enable && (check_parity != held_parity);
      tag_error <= check_enable && !tag_match;
    end
  end

endmodule
