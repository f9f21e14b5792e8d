// Sample FIFO

module ch_fifo
  import dac_pkg::*;
(
  input  logic        cclk,
  input  logic        wr_rst,
  input  logic [95:0] smp_live,
  input  logic [95:0] smp_ref,
  input  logic        smp_sysref,
  input  logic        wr_arm,
  output logic        wr_waiting,
  output logic        wr_aligned,
  output logic        wr_align_error,

  input  logic        dclk,
  input  logic        rd_rst,
  input  logic        dac_sysref,
  input  logic        rd_arm,
  output logic [95:0] rd_live,
  output logic [95:0] rd_ref,
  output logic        rd_aligned,
  output logic        rd_waiting,
  output logic        rd_align_error,
  output logic        mark_error,
  output logic        wr_waiting_sync,
  output logic        wr_align_error_sync
);

  // Load this count two cycles after the dac_sysref capture, so that entry 0 reaches the
  // read register six cycles after the capture
  localparam logic [2:0] RD_COUNT_LOAD = 3'd5;
  localparam logic [2:0] RD_COUNT_ON_SYSREF = 3'd4;

  logic [95:0] entry_live [8];
  logic [95:0] entry_ref [8];
  logic [7:0]  entry_mark;
  logic [7:0]  entry_lap;

  // Write side

  logic [2:0] wr_count;
  logic       wr_first;
  logic       wr_on_frame;
  logic       wr_off_frame;
  logic [2:0] wr_index;
  logic       wr_mark;
  logic       wr_lap;

  // Place the word. The first sysref while waiting goes to entry 0.
  assign wr_first = smp_sysref & ~wr_aligned & ~wr_arm;
  assign wr_on_frame = smp_sysref & wr_aligned & ~wr_arm & (wr_count == 3'd0);
  assign wr_off_frame = smp_sysref & wr_aligned & ~wr_arm & (wr_count != 3'd0);
  assign wr_index = wr_first ? 3'd0 : wr_count;
  assign wr_mark = wr_first | wr_on_frame;

  // Write the payload
  always_ff @(posedge cclk) begin
    for (int i = 0; i < 8; i++) begin
      if (wr_index == 3'(i)) begin
        entry_live[i] <= smp_live;
        entry_ref[i] <= smp_ref;
      end
    end
  end

  // Write the mark and track alignment
  always_ff @(posedge cclk) begin
    if (wr_rst) begin
      wr_count <= 3'd0;
      wr_aligned <= 1'b0;
      wr_align_error <= 1'b0;
      entry_mark <= 8'd0;
      wr_lap <= 1'b0;
    end else begin
      wr_count <= wr_index + 3'd1;
      entry_mark[wr_index] <= wr_mark;
      entry_lap[wr_index] <= wr_lap & ~wr_first;
      if (wr_first) begin
        wr_lap <= 1'b0;
      end else if (wr_index == 3'd7) begin
        wr_lap <= ~wr_lap;
      end
      if (wr_arm) begin
        wr_aligned <= 1'b0;
        wr_align_error <= 1'b0;
      end else begin
        if (wr_first) begin
          wr_aligned <= 1'b1;
        end
        if (wr_off_frame) begin
          wr_align_error <= 1'b1;
        end
      end
    end
  end

  assign wr_waiting = ~wr_aligned;

  // Read side

  logic       wr_aligned_sync;
  logic       sysref_capture;
  logic       sysref_seen;
  logic [2:0] rd_count;
  logic       rd_counting;
  logic       rd_mark;
  logic       rd_first_read;
  logic       rd_go_aligned;
  logic       rd_stay_aligned;
  logic       rd_mark_slip;
  logic       rd_lap;
  logic       rd_lap_expected;
  logic       rd_load;

  // Synchronize the write side state
  sync2 u_sync_wr_aligned (
    .clk(dclk),
    .d  (wr_aligned),
    .q  (wr_aligned_sync)
  );

  sync2 u_sync_wr_align_error (
    .clk(dclk),
    .d  (wr_align_error),
    .q  (wr_align_error_sync)
  );

  assign wr_waiting_sync = ~wr_aligned_sync;

  // Capture dac_sysref in a bare register at the port, then once more beside the read logic
  always_ff @(posedge dclk) begin
    sysref_capture <= dac_sysref;
    sysref_seen <= sysref_capture;
  end

  // Check the entry under the read count
  assign rd_mark = entry_mark[rd_count];
  assign rd_first_read = ~rd_aligned & rd_counting & ~sysref_seen & (rd_count == 3'd0);
  assign rd_go_aligned = rd_first_read & rd_mark & wr_aligned_sync & ~rd_arm;
  // Check the lap of every entry read while aligned
  // The write side flips each entry's lap bit once per pass, so a read that slips against the writes by a
  // pass finds the wrong lap. With the dac_sysref capture k to k + 1 cycles after the ing_sysref capture
  // (k = -2 to 2), that is a slip of 4 - k to 11 - k cycles with the read side behind, or of 5 + k to
  // 12 + k cycles with it ahead. Marks go only to entry 0 and cannot show such a slip.
  assign rd_lap_expected = (rd_count == 3'd0) ? ~rd_lap : rd_lap;
  assign rd_mark_slip = rd_aligned & wr_aligned_sync & (entry_lap[rd_count] != rd_lap_expected);
  assign rd_stay_aligned = rd_aligned & wr_aligned_sync & ~rd_mark_slip & ~rd_arm;
  assign rd_load = ~rd_rst & (rd_go_aligned | rd_stay_aligned);

  // Count reads and align on dac_sysref
  always_ff @(posedge dclk) begin
    if (rd_rst) begin
      rd_count <= 3'd0;
      rd_counting <= 1'b0;
      rd_aligned <= 1'b0;
      rd_align_error <= 1'b0;
      mark_error <= 1'b0;
      rd_lap <= 1'b0;
    end else if (rd_arm) begin
      rd_count <= rd_count + 3'd1;
      rd_counting <= 1'b0;
      rd_aligned <= 1'b0;
      rd_align_error <= 1'b0;
      mark_error <= 1'b0;
    end else begin
      rd_aligned <= rd_go_aligned | rd_stay_aligned;
      if (rd_go_aligned) begin
        rd_lap <= entry_lap[rd_count];
      end else if (rd_aligned & (rd_count == 3'd0)) begin
        rd_lap <= ~rd_lap;
      end
      if (sysref_seen & ~rd_aligned) begin
        rd_count <= RD_COUNT_LOAD;
        rd_counting <= 1'b1;
      end else begin
        rd_count <= rd_count + 3'd1;
      end
      if (rd_first_read) begin
        rd_counting <= 1'b0;
      end
      if (sysref_seen & rd_aligned & (rd_count != RD_COUNT_ON_SYSREF)) begin
        rd_align_error <= 1'b1;
      end
      if (rd_mark_slip) begin
        mark_error <= 1'b1;
      end
    end
  end

  assign rd_waiting = ~rd_aligned;

  // Load the read register, or the idle code while not aligned
  always_ff @(posedge dclk) begin
    if (rd_load) begin
      rd_live <= entry_live[rd_count];
      rd_ref <= entry_ref[rd_count];
    end else begin
      rd_live <= IDLE_WORD;
      rd_ref <= IDLE_WORD;
    end
  end

  // Assertions

  // Marks only ever go into entry 0
  a_mark_entry0 : assert property (@(posedge cclk) wr_mark |-> wr_index == 3'd0);

  // The write side aligns only on a sysref
  a_wr_align_on_sysref : assert property (@(posedge cclk) !wr_aligned && !smp_sysref |=> !wr_aligned);

  // The port side gets the idle code whenever the read side is not aligned
  a_idle_when_waiting : assert property (@(posedge dclk) !rd_load |=> rd_live == IDLE_WORD && !rd_aligned);
  a_load_when_aligned : assert property (@(posedge dclk) rd_load |=> rd_aligned);

  // Data flows only while the write side is seen aligned
  a_aligned_needs_writer : assert property (@(posedge dclk) !wr_aligned_sync |=> !rd_aligned);

  // Alignment starts on an entry 0 read that carries the mark
  a_align_on_mark : assert property (@(posedge dclk) !rd_aligned && !(rd_count == 3'd0 && rd_mark) |=> !rd_aligned);

endmodule
