// Packet decode, top registers and status lane

module top_packet
  import dac_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             rst_next,
  input  logic [31:0]      pkt_data,
  input  logic             pkt_valid,
  output logic             pkt_ready,
  output logic [31:0]      sts_data,
  output logic             sts_valid,
  input  logic [3:0]       in_reset,
  output logic [3:0]       cmd_valid,
  output logic [3:0][31:0] cmd_data,
  input  logic [3:0]       cmd_ready,
  output logic [3:0]       read_valid,
  output logic [3:0][7:0]  read_addr,
  input  logic [3:0]       read_ready,
  input  logic [3:0]       answer_valid,
  input  logic [3:0][31:0] answer_data,
  output logic [3:0]       answer_ready,
  input  logic [3:0]       store_valid,
  input  logic [3:0][31:0] store_data,
  input  logic [3:0]       store_last,
  output logic [3:0]       store_ready,
  output logic [3:0][5:0]  delay,
  output logic [3:0]       engine_en,
  output logic [3:0]       polarity,
  output logic [3:0][15:0] threshold,
  output logic [3:0][3:0]  sweeps,
  input  logic [3:0]       parity_error,
  input  logic [3:0]       tag_error,
  input  logic [3:0]       engine_busy,
  input  logic [3:0][15:0] updates,
  input  logic [3:0][15:0] steps
);

  localparam int SOURCES = 9;

  logic [31:0]        queue [4];
  logic [2:0]         queue_write;
  logic [2:0]         queue_read;
  logic [2:0]         queue_count;
  logic [2:0]         queue_count_next;
  logic               push;
  logic               pop;

  logic               head_valid;
  logic [31:0]        head;
  logic [1:0]         head_op;
  logic [1:0]         head_channel;
  logic               head_partition;
  logic [3:0]         head_reg;
  logic [15:0]        head_value;
  logic               head_in_reset;
  logic               slot_free;
  logic               local_free;
  logic               reader_free;
  logic               to_partition;
  logic               to_top_write;
  logic               to_top_read;
  logic               to_store;
  logic               send_command;
  logic               send_restart;
  logic               send_reject;
  logic               send_answer;
  logic               send_read;
  logic [15:0]        top_value;

  logic [3:0]         parity_sticky;
  logic [3:0]         tag_sticky;
  logic               local_valid;
  logic [31:0]        local_data;

  logic [SOURCES-1:0]       request;
  logic [SOURCES-1:0][31:0] request_data;
  logic [SOURCES-1:0]       request_last;
  logic [SOURCES-1:0]       grant;
  logic [SOURCES-1:0]       masked;
  logic [SOURCES-1:0]       first_masked;
  logic [SOURCES-1:0]       first_any;
  logic [SOURCES-1:0]       turn_mask;
  logic                     grant_last;
  logic                     locked;
  logic [SOURCES-1:0]       lock_grant;
  logic [31:0]              grant_data;

  // Queue requests, dropping no-operation packets
  assign push = pkt_valid && pkt_ready && (pkt_data[PKT_OP_MSB:PKT_OP_LSB] != PKT_NOP);

  always_ff @(posedge clk) begin
    if (push) begin
      queue[queue_write[1:0]] <= pkt_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      queue_write <= queue_write + {2'd0, push};
      queue_read <= queue_read + {2'd0, pop};
      queue_count <= queue_count_next;
    end
  end

  assign queue_count_next = queue_count + {2'd0, push} - {2'd0, pop};

  // Register the ready, low in reset and while the queue is full
  always_ff @(posedge clk) begin
    if (rst_next) begin
      pkt_ready <= 1'b0;
    end else begin
      pkt_ready <= (queue_count_next != 3'd4);
    end
  end

  // Decode the oldest request
  assign head_valid = (queue_count != 3'd0);
  assign head = queue[queue_read[1:0]];
  assign head_op = head[PKT_OP_MSB:PKT_OP_LSB];
  assign head_channel = head[PKT_CHANNEL_MSB:PKT_CHANNEL_LSB];
  assign head_partition = head[PKT_PARTITION];
  assign head_reg = head[PKT_REG_MSB:PKT_REG_LSB];
  assign head_value = head[PKT_DATA_MSB:PKT_DATA_LSB];
  assign head_in_reset = in_reset[head_channel];
  assign slot_free = !cmd_valid[head_channel];
  assign local_free = !local_valid;
  assign reader_free = !read_valid[head_channel];

  assign to_partition = head_valid && head_partition && ((head_op == PKT_WRITE) || (head_op == PKT_READ));
  assign to_top_write = head_valid && !head_partition && (head_op == PKT_WRITE);
  assign to_top_read = head_valid && !head_partition && (head_op == PKT_READ);
  assign to_store = head_valid && (head_op == PKT_STORE_READ);

  // Reject a partition access at once while its channel is in reset
  assign send_reject = to_partition && head_in_reset && local_free;
  assign send_command = to_partition && !head_in_reset && slot_free;

  // A delay write also restarts the partition's window, unless the channel is in reset
  assign send_restart = to_top_write && (head_reg == TOP_DELAY) && !head_in_reset;
  assign send_answer = to_top_read && local_free;
  assign send_read = to_store && reader_free;

  always_comb begin
    pop = 1'b0;
    if (send_reject || send_command || send_answer || send_read) begin
      pop = 1'b1;
    end else if (to_top_write) begin
      pop = !send_restart || slot_free;
    end
  end

  // Hold one command per channel for its interface
  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (rst) begin
        cmd_valid[c] <= 1'b0;
      end else if (pop && (send_command || send_restart) && (head_channel == 2'(c))) begin
        cmd_valid[c] <= 1'b1;
      end else if (cmd_ready[c]) begin
        cmd_valid[c] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (pop && send_command && (head_channel == 2'(c))) begin
        cmd_data[c] <= {(head_op == PKT_WRITE) ? OP_WRITE : OP_READ, head_reg, 8'd0, head_value};
      end else if (pop && send_restart && (head_channel == 2'(c))) begin
        cmd_data[c] <= {OP_WRITE, REG_RESTART, 24'd0};
      end
    end
  end

  // Hold one store read per channel for its learning engine
  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (rst) begin
        read_valid[c] <= 1'b0;
      end else if (send_read && (head_channel == 2'(c))) begin
        read_valid[c] <= 1'b1;
      end else if (read_ready[c]) begin
        read_valid[c] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (send_read && (head_channel == 2'(c))) begin
        read_addr[c] <= head[PKT_ADDR_MSB:PKT_ADDR_LSB];
      end
    end
  end

  // Write the top registers
  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (rst) begin
        delay[c] <= DELAY_RESET;
        engine_en[c] <= 1'b0;
        polarity[c] <= 1'b0;
        threshold[c] <= '0;
        sweeps[c] <= SWEEPS_RESET;
      end else if (pop && to_top_write && (head_channel == 2'(c))) begin
        case (head_reg)
          TOP_DELAY: delay[c] <= head_value[5:0];
          TOP_LEARN: begin
            engine_en[c] <= head_value[LEARN_ENABLE];
            polarity[c] <= head_value[LEARN_POLARITY];
          end
          TOP_THRESHOLD: threshold[c] <= head_value;
          TOP_SWEEPS: sweeps[c] <= head_value[3:0];
          default: ;
        endcase
      end
    end
  end

  // Keep the error bits until written with ones
  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (rst) begin
        parity_sticky[c] <= 1'b0;
        tag_sticky[c] <= 1'b0;
      end else begin
        if (parity_error[c]) begin
          parity_sticky[c] <= 1'b1;
        end else if (pop && to_top_write && (head_channel == 2'(c)) && (head_reg == TOP_STATUS) && head_value[TOP_STATUS_PARITY_ERROR]) begin
          parity_sticky[c] <= 1'b0;
        end
        if (tag_error[c]) begin
          tag_sticky[c] <= 1'b1;
        end else if (pop && to_top_write && (head_channel == 2'(c)) && (head_reg == TOP_STATUS) && head_value[TOP_STATUS_TAG_ERROR]) begin
          tag_sticky[c] <= 1'b0;
        end
      end
    end
  end

  // Read the top registers
  always_comb begin
    top_value = 16'd0;
    case (head_reg)
      TOP_DELAY: top_value = {10'd0, delay[head_channel]};
      TOP_LEARN: top_value = {14'd0, polarity[head_channel], engine_en[head_channel]};
      TOP_THRESHOLD: top_value = threshold[head_channel];
      TOP_SWEEPS: top_value = {12'd0, sweeps[head_channel]};
      TOP_STATUS: top_value = {12'd0, engine_busy[head_channel], in_reset[head_channel], tag_sticky[head_channel], parity_sticky[head_channel]};
      TOP_UPDATES: top_value = updates[head_channel];
      TOP_STEPS: top_value = steps[head_channel];
      default: top_value = 16'd0;
    endcase
  end

  // Hold the top's own answer or reject for the status lane
  always_ff @(posedge clk) begin
    if (rst) begin
      local_valid <= 1'b0;
    end else if (send_answer || send_reject) begin
      local_valid <= 1'b1;
    end else if (grant[0]) begin
      local_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (send_answer) begin
      local_data <= {STS_ANSWER, head_channel, 1'b0, 3'd0, head_reg, 4'd0, top_value};
    end else if (send_reject) begin
      local_data <= {STS_REJECT, head_channel, REJECT_DCLK_RESET, head[23:0]};
    end
  end

  // Gather the status sources: own answers, partition answers, store answers
  always_comb begin
    request[0] = local_valid;
    request_data[0] = local_data;
    request_last[0] = 1'b1;
    for (int c = 0; c < 4; c++) begin
      request[1 + c] = answer_valid[c];
      request_data[1 + c] = answer_data[c];
      request_last[1 + c] = 1'b1;
      request[5 + c] = store_valid[c];
      request_data[5 + c] = store_data[c];
      request_last[5 + c] = store_last[c];
    end
  end

  // Grant in turn, staying with a store answer until its last word
  // The mask holds the sources above the last grant, so the lowest request in it goes next.
  assign masked = request & turn_mask;
  assign first_masked = masked & (~masked + 1'b1);
  assign first_any = request & (~request + 1'b1);
  assign grant = locked ? (request & lock_grant) : ((|masked) ? first_masked : first_any);
  assign grant_last = |(grant & request_last);

  always_comb begin
    grant_data = '0;
    for (int i = 0; i < SOURCES; i++) begin
      if (grant[i]) begin
        grant_data = grant_data | request_data[i];
      end
    end
  end

  assign answer_ready = grant[4:1];
  assign store_ready = grant[8:5];

  always_ff @(posedge clk) begin
    if (rst) begin
      locked <= 1'b0;
      lock_grant <= '0;
      turn_mask <= '0;
    end else if (|grant) begin
      locked <= !grant_last;
      lock_grant <= grant;
      turn_mask <= ~(grant | (grant - 1'b1));
    end
  end

  // Register the status lane
  always_ff @(posedge clk) begin
    if (rst) begin
      sts_valid <= 1'b0;
    end else begin
      sts_valid <= |grant;
    end
  end

  always_ff @(posedge clk) begin
    sts_data <= grant_data;
  end

  // The queue never takes a request while full
  assert property (@(posedge clk) disable iff (rst !== 1'b0) push |-> queue_count != 3'd4)
    else $error("request queue overflow");

  // Every source keeps its word until granted, so no status word is lost
  assert property (@(posedge clk) disable iff (rst !== 1'b0) local_valid && !grant[0] |=> local_valid && $stable(local_data))
    else $error("status word lost");

  // At most one grant, and a locked store answer is still there
  assert property (@(posedge clk) disable iff (rst !== 1'b0) $onehot0(grant))
    else $error("status lane granted twice");
  assert property (@(posedge clk) disable iff (rst !== 1'b0) locked |-> |(request & lock_grant))
    else $error("store answer split");

endmodule
