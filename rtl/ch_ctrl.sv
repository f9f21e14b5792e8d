// Channel control: resets, command and response FIFOs, registers, windows

module ch_ctrl
  import dac_pkg::*;
#(
  parameter int NUM_ACC = dac_pkg::NUM_ACC
) (
  input  logic        cclk,
  input  logic        cclk_rst_n,
  input  logic        cmd_valid,
  input  logic [31:0] cmd_data,
  output logic        cmd_ready,
  output logic        rsp_valid,
  output logic [39:0] rsp_data,
  input  logic        rsp_ready,
  output logic        wr_rst,
  output logic        wr_arm,

  input  logic        dclk,
  input  logic        dclk_rst_n,
  output logic        rd_rst,
  output logic        rd_arm,
  output logic        learn_en,
  output logic        loop_en,
  output logic        dither_en,
  output logic [10:0] win_len,
  output logic [7:0]  guard,
  output logic [2:0]  offset_j,
  output logic        g_wr,
  output logic [7:0]  g_wdata,
  output logic        o_wr,
  output logic [7:0]  o_wdata,
  input  logic [7:0]  g_value,
  input  logic [7:0]  o_value,
  input  logic [15:0] abs_sum,
  input  logic        rd_aligned,
  input  logic        rd_waiting,
  input  logic        rd_align_error,
  input  logic        mark_error,
  input  logic        wr_waiting_sync,
  input  logic        wr_align_error_sync,
  output logic        win_end,
  output logic        win_valid,
  output logic        acc_en,
  output logic [1:0]  phase,
  output logic        sweep_end,
  output logic [4:0]  win_num,
  output logic [1:0]  obs_phase,
  input  logic        dump_valid,
  input  logic [39:0] dump_data,
  output logic        dump_ready,
  output logic        step_valid,
  output logic [5:0]  step_pair,
  output logic        step_up,
  output logic        twr_valid,
  output logic [5:0]  twr_pair,
  output logic [5:0]  twr_code,
  output logic        mean_hold,
  output logic [5:0]  trim_rd_pair,
  input  logic [5:0]  trim_rd_code
);

  // Answer a read this many cycles after it issues, when every earlier write is visible
  localparam logic [2:0] READ_WAIT = 3'd6;

  // Resets

  logic c_own_rst_n;
  logic c_peer_rst_n;
  logic c_side_rst_next;
  logic c_side_rst;
  logic c_peer_active;
  logic c_linked;
  logic d_own_rst_n;
  logic d_peer_rst_n;
  logic d_side_rst_next;
  logic d_side_rst;
  logic d_active;

  // Synchronize both port resets into each domain
  sync2 u_sync_cclk_rst_c (
    .clk(cclk),
    .d  (cclk_rst_n),
    .q  (c_own_rst_n)
  );

  sync2 u_sync_dclk_rst_c (
    .clk(cclk),
    .d  (dclk_rst_n),
    .q  (c_peer_rst_n)
  );

  sync2 u_sync_dclk_rst_d (
    .clk(dclk),
    .d  (dclk_rst_n),
    .q  (d_own_rst_n)
  );

  sync2 u_sync_cclk_rst_d (
    .clk(dclk),
    .d  (cclk_rst_n),
    .q  (d_peer_rst_n)
  );

  // Hold each side in reset while either reset is asserted
  assign c_side_rst_next = ~(c_own_rst_n & c_peer_rst_n);
  assign d_side_rst_next = ~(d_own_rst_n & d_peer_rst_n);

  always_ff @(posedge cclk) begin
    c_side_rst <= c_side_rst_next;
  end

  always_ff @(posedge dclk) begin
    d_side_rst <= d_side_rst_next;
    d_active <= ~d_side_rst_next;
  end

  assign wr_rst = c_side_rst;
  assign rd_rst = d_side_rst;

  // Tell the cclk side that the dclk side has left reset
  sync2 u_sync_peer_active (
    .clk(cclk),
    .d  (d_active),
    .q  (c_peer_active)
  );

  assign c_linked = ~c_side_rst & c_peer_active;

  // Command FIFO, cclk side

  logic [31:0] cmd_mem [8];
  logic        cmd_push;
  logic [3:0]  cmd_wr_ptr;
  logic [3:0]  cmd_wr_next;
  logic [3:0]  cmd_wr_gray;
  logic [3:0]  cmd_rd_gray;
  logic [3:0]  cmd_rd_gray_c;
  logic [3:0]  cmd_rd_bin_c;
  logic [3:0]  cmd_fill_next;
  logic        cmd_is_arm;

  assign cmd_push = cmd_valid & cmd_ready;
  assign cmd_wr_next = cmd_wr_ptr + 4'(cmd_push);
  assign cmd_fill_next = cmd_wr_next - cmd_rd_bin_c;
  assign cmd_is_arm = (cmd_data[CMD_OP_MSB:CMD_OP_LSB] == OP_WRITE) & (cmd_data[CMD_REG_MSB:CMD_REG_LSB] == REG_ARM);

  // Store the accepted command
  always_ff @(posedge cclk) begin
    if (cmd_push) begin
      cmd_mem[cmd_wr_ptr[2:0]] <= cmd_data;
    end
  end

  // Synchronize the read pointer
  sync2 #(.WIDTH(4)) u_sync_cmd_rd_gray (
    .clk(cclk),
    .d  (cmd_rd_gray),
    .q  (cmd_rd_gray_c)
  );

  always_ff @(posedge cclk) begin
    cmd_rd_bin_c <= binary_from_gray(cmd_rd_gray_c);
  end

  // Advance the write pointer. cmd_ready takes the next reset state, so it is never high in a reset cycle.
  always_ff @(posedge cclk) begin
    if (c_side_rst) begin
      cmd_wr_ptr <= 4'd0;
      cmd_wr_gray <= 4'd0;
      cmd_ready <= 1'b0;
      wr_arm <= 1'b0;
    end else begin
      cmd_wr_ptr <= cmd_wr_next;
      cmd_wr_gray <= gray_from_binary(cmd_wr_next);
      cmd_ready <= ~c_side_rst_next & c_peer_active & (cmd_fill_next != 4'd8);
      wr_arm <= cmd_push & cmd_is_arm;
    end
  end

  // Response FIFO, cclk side

  logic [39:0] rsp_mem [8];
  logic [3:0]  rsp_rd_ptr;
  logic [3:0]  rsp_rd_next;
  logic [3:0]  rsp_rd_gray;
  logic [3:0]  rsp_wr_gray;
  logic [3:0]  rsp_wr_gray_c;
  logic        rsp_avail;
  logic        rsp_load;

  // Synchronize the write pointer
  sync2 #(.WIDTH(4)) u_sync_rsp_wr_gray (
    .clk(cclk),
    .d  (rsp_wr_gray),
    .q  (rsp_wr_gray_c)
  );

  // Move the oldest word into the output register
  assign rsp_avail = rsp_wr_gray_c != rsp_rd_gray;
  assign rsp_load = rsp_avail & c_linked & (~rsp_valid | rsp_ready);
  assign rsp_rd_next = rsp_rd_ptr + 4'(rsp_load);

  always_ff @(posedge cclk) begin
    if (rsp_load) begin
      rsp_data <= rsp_mem[rsp_rd_ptr[2:0]];
    end
  end

  always_ff @(posedge cclk) begin
    if (c_side_rst) begin
      rsp_rd_ptr <= 4'd0;
      rsp_rd_gray <= 4'd0;
    end else begin
      rsp_rd_ptr <= rsp_rd_next;
      rsp_rd_gray <= gray_from_binary(rsp_rd_next);
    end
  end

  // Drop the held word as the reset starts
  always_ff @(posedge cclk) begin
    if (c_side_rst | c_side_rst_next) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= rsp_load | (rsp_valid & ~rsp_ready);
    end
  end

  // Command FIFO, dclk side

  logic [3:0]  cmd_wr_gray_d;
  logic [3:0]  cmd_rd_ptr;
  logic [3:0]  cmd_rd_next;
  logic        cmd_avail;
  logic        cmd_pop;
  logic        ex_valid;
  logic [31:0] ex_cmd;
  logic        ex_stall;
  logic        ex_issue;
  logic [3:0]  ex_op;
  logic [3:0]  ex_reg;
  logic [5:0]  ex_pair;
  logic [15:0] ex_data;
  logic        ex_write;
  logic        ex_read;
  logic        ex_step;
  logic        ex_hold;
  logic        read_busy;
  logic [2:0]  read_timer;
  logic [3:0]  read_reg;
  logic        ans_valid;
  logic [39:0] ans_word;
  logic        trim_quiet;
  logic        trim_request;
  logic        trim_request_q;

  // Synchronize the write pointer
  sync2 #(.WIDTH(4)) u_sync_cmd_wr_gray (
    .clk(dclk),
    .d  (cmd_wr_gray),
    .q  (cmd_wr_gray_d)
  );

  // Take the oldest command into the execute register
  assign cmd_avail = cmd_wr_gray_d != cmd_rd_gray;
  assign cmd_pop = cmd_avail & ~d_side_rst & (~ex_valid | ex_issue);
  assign cmd_rd_next = cmd_rd_ptr + 4'(cmd_pop);

  always_ff @(posedge dclk) begin
    if (cmd_pop) begin
      ex_cmd <= cmd_mem[cmd_rd_ptr[2:0]];
    end
  end

  always_ff @(posedge dclk) begin
    if (d_side_rst) begin
      cmd_rd_ptr <= 4'd0;
      cmd_rd_gray <= 4'd0;
      ex_valid <= 1'b0;
    end else begin
      cmd_rd_ptr <= cmd_rd_next;
      cmd_rd_gray <= gray_from_binary(cmd_rd_next);
      ex_valid <= cmd_pop | (ex_valid & ~ex_issue);
    end
  end

  // Decode the command
  assign ex_op = ex_cmd[CMD_OP_MSB:CMD_OP_LSB];
  assign ex_reg = ex_cmd[CMD_REG_MSB:CMD_REG_LSB];
  assign ex_pair = ex_cmd[CMD_PAIR_MSB:CMD_PAIR_LSB];
  assign ex_data = ex_cmd[CMD_DATA_MSB:CMD_DATA_LSB];
  assign ex_write = ex_op == OP_WRITE;
  assign ex_read = ex_op == OP_READ;
  assign ex_step = ex_op == OP_STEP;
  assign ex_hold = ex_op == OP_UPDATE_END;

  // Delay a mean hold until the trim sums have taken in the last two cycles' requests
  assign trim_request = step_valid | twr_valid | mean_hold;
  assign trim_quiet = ~trim_request & ~trim_request_q;

  // Keep reads in order with the writes around them, and one answer outstanding
  assign ex_stall = read_busy | (ex_read & ans_valid) | (ex_hold & ~trim_quiet);
  assign ex_issue = ex_valid & ~ex_stall;

  // Registers, dclk

  logic        learn_req;
  logic        restart;
  logic [10:0] win_len_write;
  logic [5:0]  status;
  logic [15:0] read_value;
  logic [15:0] valid_count;

  assign win_len_write = (ex_data[10:0] < WIN_LEN_MIN) ? WIN_LEN_MIN :
                         (ex_data[10:0] > WIN_LEN_MAX) ? WIN_LEN_MAX : ex_data[10:0];

  // Execute writes, trim requests and the start of a read
  always_ff @(posedge dclk) begin
    if (d_side_rst) begin
      learn_req <= 1'b0;
      loop_en <= 1'b0;
      dither_en <= 1'b0;
      win_len <= WIN_LEN_RESET;
      guard <= GUARD_RESET;
      offset_j <= 3'd0;
      g_wr <= 1'b0;
      o_wr <= 1'b0;
      rd_arm <= 1'b0;
      restart <= 1'b0;
      step_valid <= 1'b0;
      twr_valid <= 1'b0;
      mean_hold <= 1'b0;
      read_busy <= 1'b0;
      trim_request_q <= 1'b0;
    end else begin
      g_wr <= ex_issue & ex_write & (ex_reg == REG_GAIN);
      o_wr <= ex_issue & ex_write & (ex_reg == REG_OFFSET_O);
      rd_arm <= ex_issue & ex_write & (ex_reg == REG_ARM);
      restart <= ex_issue & ex_write & ((ex_reg == REG_RESTART) | (ex_reg == REG_OFFSET_J));
      twr_valid <= ex_issue & ex_write & (ex_reg == REG_TRIM);
      step_valid <= ex_issue & ex_step;
      mean_hold <= ex_issue & ex_hold;
      trim_request_q <= trim_request;
      if (ex_issue & ex_write) begin
        case (ex_reg)
          REG_CTRL: begin
            learn_req <= ex_data[CTRL_LEARN];
            loop_en <= ex_data[CTRL_LOOP];
            dither_en <= ex_data[CTRL_DITHER];
          end
          REG_WINDOW: begin
            win_len <= win_len_write;
          end
          REG_GUARD: begin
            guard <= ex_data[7:0];
          end
          REG_OFFSET_J: begin
            offset_j <= ex_data[2:0];
          end
          default: begin
          end
        endcase
      end
      if (ex_issue & ex_read) begin
        read_busy <= 1'b1;
      end else if (read_busy & (read_timer == 3'd0)) begin
        read_busy <= 1'b0;
      end
    end
  end

  // Carry the data of the requests
  always_ff @(posedge dclk) begin
    if (ex_issue) begin
      g_wdata <= ex_data[7:0];
      o_wdata <= ex_data[7:0];
      step_pair <= ex_pair;
      step_up <= ex_data[CMD_STEP_UP];
      twr_pair <= ex_data[TRIM_PAIR_MSB:TRIM_PAIR_LSB];
      twr_code <= ex_data[TRIM_CODE_MSB:TRIM_CODE_LSB];
    end
    if (ex_issue & ex_read) begin
      read_reg <= ex_reg;
      trim_rd_pair <= ex_data[TRIM_PAIR_MSB:TRIM_PAIR_LSB];
      read_timer <= READ_WAIT - 3'd1;
    end else if (read_busy) begin
      read_timer <= read_timer - 3'd1;
    end
  end

  // Select the register to answer
  assign status = {mark_error, rd_align_error, wr_align_error_sync, rd_waiting, wr_waiting_sync, rd_aligned};

  always_comb begin
    read_value = 16'd0;
    case (read_reg)
      REG_CTRL: read_value[2:0] = {dither_en, loop_en, learn_req};
      REG_WINDOW: read_value[10:0] = win_len;
      REG_GUARD: read_value[7:0] = guard;
      REG_OFFSET_J: read_value[2:0] = offset_j;
      REG_GAIN: read_value[7:0] = g_value;
      REG_OFFSET_O: read_value[7:0] = o_value;
      REG_STATUS: read_value[5:0] = status;
      REG_WINDOWS: read_value = valid_count;
      REG_ABS_SUM: read_value = abs_sum;
      REG_TRIM: read_value[5:0] = trim_rd_code;
      default: read_value = 16'd0;
    endcase
  end

  // Response FIFO, dclk side

  logic [3:0] rsp_rd_gray_d;
  logic [3:0] rsp_rd_bin_d;
  logic [3:0] rsp_wr_ptr;
  logic [3:0] rsp_wr_next;
  logic [3:0] rsp_fill_next;
  logic       rsp_full;
  logic       dump_xfer;
  logic       ans_write;
  logic       rsp_write;

  // Synchronize the read pointer
  sync2 #(.WIDTH(4)) u_sync_rsp_rd_gray (
    .clk(dclk),
    .d  (rsp_rd_gray),
    .q  (rsp_rd_gray_d)
  );

  always_ff @(posedge dclk) begin
    rsp_rd_bin_d <= binary_from_gray(rsp_rd_gray_d);
  end

  // Write a dump word, or else a register answer
  assign dump_xfer = dump_valid & dump_ready;
  assign rsp_full = (rsp_wr_ptr - rsp_rd_bin_d) == 4'd8;
  assign ans_write = ans_valid & ~dump_xfer & ~rsp_full & ~d_side_rst;
  assign rsp_write = dump_xfer | ans_write;
  assign rsp_wr_next = rsp_wr_ptr + 4'(rsp_write);
  assign rsp_fill_next = rsp_wr_next - rsp_rd_bin_d;

  always_ff @(posedge dclk) begin
    if (rsp_write) begin
      rsp_mem[rsp_wr_ptr[2:0]] <= dump_xfer ? dump_data : ans_word;
    end
  end

  // Offer room to the dump at most every second cycle
  always_ff @(posedge dclk) begin
    if (d_side_rst) begin
      rsp_wr_ptr <= 4'd0;
      rsp_wr_gray <= 4'd0;
      dump_ready <= 1'b0;
    end else begin
      rsp_wr_ptr <= rsp_wr_next;
      rsp_wr_gray <= gray_from_binary(rsp_wr_next);
      dump_ready <= ~d_side_rst_next & ~dump_xfer & (rsp_fill_next != 4'd8);
    end
  end

  // Build the answer once the read has waited
  always_ff @(posedge dclk) begin
    if (d_side_rst) begin
      ans_valid <= 1'b0;
    end else if (read_busy & (read_timer == 3'd0)) begin
      ans_valid <= 1'b1;
    end else if (ans_write) begin
      ans_valid <= 1'b0;
    end
  end

  always_ff @(posedge dclk) begin
    if (read_busy & (read_timer == 3'd0)) begin
      ans_word <= {1'b1, 19'd0, read_reg, read_value};
    end
  end

  // Window timer

  logic [10:0] remain;
  logic [7:0]  guard_left;
  logic        win_ok;
  logic        win_cond;
  logic        dump_pending;
  logic        dump_last;
  logic        off_pending;
  logic [1:0]  phase_next;

  // Count the window and its guard. A restart ends the window in the next cycle.
  always_ff @(posedge dclk) begin
    if (d_side_rst) begin
      remain <= WIN_LEN_RESET - 11'd1;
      guard_left <= GUARD_RESET;
      acc_en <= 1'b0;
      win_end <= 1'b0;
    end else if (win_end) begin
      remain <= win_len - 11'd1;
      guard_left <= guard;
      acc_en <= guard == 8'd0;
      win_end <= 1'b0;
    end else begin
      remain <= remain - 11'd1;
      win_end <= (remain == 11'd1) | restart;
      if (guard_left != 8'd0) begin
        guard_left <= guard_left - 8'd1;
        acc_en <= guard_left == 8'd1;
      end
    end
  end

  // Judge the window. Learning, alignment, j and the phase must hold for its whole length, and the
  // last dump must have drained, because a valid window loads the snapshot bank.
  assign win_cond = learn_en & learn_req & rd_aligned & ~restart;
  assign win_valid = win_end & win_ok & win_cond & ~dump_pending;

  always_ff @(posedge dclk) begin
    if (d_side_rst | win_end) begin
      win_ok <= 1'b1;
    end else begin
      win_ok <= win_ok & win_cond;
    end
  end

  // Track the dump of the last valid window
  assign dump_last = dump_xfer & dump_data[RSP_LAST];

  always_ff @(posedge dclk) begin
    if (d_side_rst) begin
      dump_pending <= 1'b0;
    end else if (win_valid) begin
      dump_pending <= 1'b1;
    end else if (dump_last) begin
      dump_pending <= 1'b0;
    end
  end

  // Switch learning on at once, and off at a window end once the dump has drained
  always_ff @(posedge dclk) begin
    if (d_side_rst) begin
      learn_en <= 1'b0;
      off_pending <= 1'b0;
    end else if (learn_req) begin
      learn_en <= 1'b1;
      off_pending <= 1'b0;
    end else if (off_pending | win_end) begin
      if (dump_pending) begin
        off_pending <= 1'b1;
      end else begin
        learn_en <= 1'b0;
        off_pending <= 1'b0;
      end
    end
  end

  // Step the phase after a valid window only
  // A sweep is four windows, one for each phase, at either accumulator count.
  assign phase_next = phase + 2'd1;

  always_ff @(posedge dclk) begin
    if (d_side_rst) begin
      phase <= 2'd0;
      obs_phase <= 2'd0;
      sweep_end <= 1'b0;
      valid_count <= 16'd0;
    end else if (win_valid) begin
      phase <= phase_next;
      obs_phase <= phase_next;
      sweep_end <= (phase_next == 2'd3);
      valid_count <= valid_count + 16'd1;
    end
  end

  assign win_num = valid_count[4:0];

  // Assertions

  // Check nothing while a port reset is asserted, which also covers power-up
  logic port_rst;
  assign port_rst = ~cclk_rst_n | ~dclk_rst_n;

  // No transfer is offered while a side is in reset
  a_cmd_ready_reset : assert property (@(posedge cclk) disable iff (port_rst) c_side_rst |-> !cmd_ready);
  a_rsp_valid_reset : assert property (@(posedge cclk) disable iff (port_rst) c_side_rst |-> !rsp_valid);
  a_dump_ready_reset : assert property (@(posedge dclk) disable iff (port_rst) d_side_rst |-> !dump_ready);

  // Nor before the other side has left reset
  a_cmd_ready_linked : assert property (@(posedge cclk) disable iff (port_rst) cmd_ready |-> c_peer_active);
  a_rsp_valid_linked : assert property (@(posedge cclk) disable iff (port_rst) rsp_valid |-> c_peer_active);

  // Pointers move by one Gray step at a time
  a_cmd_wr_gray : assert property (@(posedge cclk) disable iff (port_rst)
    !c_side_rst && !$past(c_side_rst) |-> $onehot0(cmd_wr_gray ^ $past(cmd_wr_gray)));
  a_rsp_rd_gray : assert property (@(posedge cclk) disable iff (port_rst)
    !c_side_rst && !$past(c_side_rst) |-> $onehot0(rsp_rd_gray ^ $past(rsp_rd_gray)));
  a_cmd_rd_gray : assert property (@(posedge dclk) disable iff (port_rst)
    !d_side_rst && !$past(d_side_rst) |-> $onehot0(cmd_rd_gray ^ $past(cmd_rd_gray)));
  a_rsp_wr_gray : assert property (@(posedge dclk) disable iff (port_rst)
    !d_side_rst && !$past(d_side_rst) |-> $onehot0(rsp_wr_gray ^ $past(rsp_wr_gray)));

  // Neither FIFO overflows or underflows
  a_cmd_overflow : assert property (@(posedge cclk) disable iff (port_rst | c_side_rst)
    cmd_push |-> (cmd_wr_ptr - cmd_rd_bin_c) != 4'd8);
  a_cmd_underflow : assert property (@(posedge dclk) disable iff (port_rst | d_side_rst)
    cmd_pop |-> cmd_rd_gray != cmd_wr_gray_d);
  a_rsp_overflow : assert property (@(posedge dclk) disable iff (port_rst | d_side_rst)
    rsp_write |-> !rsp_full);
  a_rsp_underflow : assert property (@(posedge cclk) disable iff (port_rst | c_side_rst)
    rsp_load |-> rsp_rd_gray != rsp_wr_gray_c);

  // The dump gets at most one word every two cycles
  a_dump_rate : assert property (@(posedge dclk) disable iff (port_rst | d_side_rst)
    dump_xfer |=> !dump_xfer);

  // Trim requests come one at a time
  a_trim_one_step : assert property (@(posedge dclk) disable iff (port_rst | d_side_rst) step_valid |-> !twr_valid && !mean_hold);
  a_trim_one_write : assert property (@(posedge dclk) disable iff (port_rst | d_side_rst) twr_valid |-> !mean_hold);

  // A valid window never overwrites an undrained dump, and the bank runs through it
  a_valid_window : assert property (@(posedge dclk) disable iff (port_rst | d_side_rst)
    win_valid |-> win_end && learn_en && !dump_pending);

  // Learning stops only at or after a window end
  a_learn_off : assert property (@(posedge dclk) disable iff (port_rst | d_side_rst)
    $fell(learn_en) |-> $past(win_end || off_pending));

endmodule
