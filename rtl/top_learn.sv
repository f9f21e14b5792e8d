// Learning engine and long-term store of one channel

module top_learn
  import dac_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        channel_reset,
  input  logic        scan_en,
  input  logic        engine_en,
  input  logic        polarity,
  input  logic [15:0] threshold,
  input  logic [3:0]  sweeps,
  input  logic        dump_valid,
  input  logic [39:0] dump_data,
  output logic        dump_ready,
  output logic        cmd_valid,
  output logic [31:0] cmd_data,
  input  logic        cmd_ready,
  input  logic        read_valid,
  input  logic [7:0]  read_addr,
  output logic        read_ready,
  output logic        sts_valid,
  output logic [31:0] sts_data,
  output logic        sts_last,
  input  logic        sts_ready,
  output logic        busy,
  output logic [15:0] updates,
  output logic [15:0] steps
);

  typedef enum logic [2:0] {
    PORT_IDLE,
    PORT_MERGE_READ,
    PORT_MERGE_WRITE,
    PORT_STORE_READ,
    PORT_UPDATE_READ
  } port_kind_t;

  logic [1:0]   channel;
  logic         engine_clk;
  logic         engine_enable;
  logic         engine_active;
  logic         store_clk;
  logic         store_enable;

  logic         dump_take;
  logic         dump_held;
  logic [7:0]   dump_addr;
  logic [23:0]  dump_value;
  logic [23:0]  merge_value;
  logic         merge_in_port;
  logic         sweep_done;
  logic [3:0]   sweep_count;
  logic [3:0]   sweeps_needed;

  port_kind_t   port_kind;
  port_kind_t   next_kind;
  logic [7:0]   port_addr;
  logic [7:0]   next_addr;
  logic         merge_grant;
  logic         store_grant;
  logic         update_grant;
  port_kind_t   last_kind;
  logic [7:0]   last_addr;
  logic         flag_before;
  logic [255:0] flags;
  logic [63:0]  store_word;
  logic [47:0]  merge_addend;
  logic [47:0]  merge_sum;
  logic [15:0]  merge_count;
  logic [63:0]  merge_word;

  logic         read_busy;
  logic         read_held;
  logic [7:0]   read_addr_held;
  logic         answer_valid;
  logic [1:0]   answer_part;
  logic [7:0]   answer_addr;
  logic [63:0]  answer_word;

  logic         update_start;
  logic         update_request;
  logic         reads_done;
  logic [5:0]   update_pair;
  logic [1:0]   update_word;
  logic [2:0]   credits;
  logic         credit_take;
  logic         credit_free_result;
  logic         credit_free_command;
  logic         word_valid;
  logic [1:0]   word_index;
  logic [5:0]   word_pair;
  logic [47:0]  word_sum;
  logic         total_valid;
  logic [5:0]   total_pair;
  logic [49:0]  total;
  logic [49:0]  limit;
  logic         above;
  logic         below;
  logic         step_needed;
  logic         step_up;

  logic [5:0]   queue_pair [4];
  logic         queue_up [4];
  logic [2:0]   queue_write;
  logic [2:0]   queue_read;
  logic         queue_empty;
  logic         queue_full;
  logic         end_ready;
  logic         command_taken;
  logic         step_taken;
  logic         end_taken;

  assign channel = 2'(CHANNEL);

  // Gate the engine clock
  // The gate opens one cycle after its enable, so every gated event below is qualified by
  // engine_active, a copy of the gate's own enable register.
  assign merge_in_port = (port_kind == PORT_MERGE_READ) || (port_kind == PORT_MERGE_WRITE);
  assign engine_enable = engine_en || busy || dump_held || merge_in_port || channel_reset;

  clk_gate u_engine_gate (
    .clk    (clk),
    .rst    (rst),
    .enable (engine_enable),
    .scan_en(scan_en),
    .gclk   (engine_clk)
  );

  always_ff @(posedge clk) begin
    engine_active <= engine_enable || rst;
  end

  // Take dump words, or drop them while the engine is off
  assign dump_take = dump_valid && dump_ready && engine_en;
  assign dump_ready = !engine_en || (engine_active && !dump_held);

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      dump_held <= 1'b0;
    end else if (dump_take) begin
      dump_held <= 1'b1;
    end else if (merge_grant) begin
      dump_held <= 1'b0;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (dump_take) begin
      dump_addr <= {dump_data[RSP_PAIR_MSB:RSP_PAIR_LSB], dump_data[RSP_PHASE_MSB:RSP_PHASE_LSB]};
      dump_value <= dump_data[RSP_VALUE_MSB:RSP_VALUE_LSB];
    end
  end

  always_ff @(posedge engine_clk) begin
    if (merge_grant) begin
      merge_value <= dump_value;
    end
  end

  // Count finished sweeps
  assign sweep_done = dump_take && dump_data[RSP_LAST] && dump_data[RSP_SWEEP_END];
  assign sweeps_needed = (sweeps == 4'd0) ? 4'd1 : sweeps;
  assign update_start = !busy && engine_en && engine_active && (sweep_count >= sweeps_needed);

  // Restart the sweep count while the channel is in dclk reset
  // The trim codes return to 32 there, so sums and sweeps gathered before the reset no longer apply.
  always_ff @(posedge engine_clk) begin
    if (rst || channel_reset) begin
      sweep_count <= '0;
    end else if (update_start) begin
      sweep_count <= sweep_count - sweeps_needed + {3'b0, sweep_done};
    end else if (sweep_done && (sweep_count != 4'hf)) begin
      sweep_count <= sweep_count + 4'd1;
    end
  end

  // Choose the store access: merge, then store read, then update read
  // A merge read is always followed by its own write, so no other access can fall between them.
  always_comb begin
    next_kind = PORT_IDLE;
    next_addr = port_addr;
    if (port_kind == PORT_MERGE_READ) begin
      next_kind = PORT_MERGE_WRITE;
    end else if (dump_held) begin
      next_kind = PORT_MERGE_READ;
      next_addr = dump_addr;
    end else if (read_held) begin
      next_kind = PORT_STORE_READ;
      next_addr = read_addr_held;
    end else if (update_request) begin
      next_kind = PORT_UPDATE_READ;
      next_addr = {update_pair, update_word};
    end
  end

  assign merge_grant = (next_kind == PORT_MERGE_READ);
  assign store_grant = (next_kind == PORT_STORE_READ);
  assign update_grant = (next_kind == PORT_UPDATE_READ);

  always_ff @(posedge clk) begin
    if (rst) begin
      port_kind <= PORT_IDLE;
    end else begin
      port_kind <= next_kind;
    end
  end

  always_ff @(posedge clk) begin
    port_addr <= next_addr;
  end

  // Clock the store only for an access
  assign store_enable = (next_kind != PORT_IDLE);

  clk_gate u_store_gate (
    .clk    (clk),
    .rst    (rst),
    .enable (store_enable),
    .scan_en(scan_en),
    .gclk   (store_clk)
  );

  mem_sp256x64 u_store (
    .clk  (store_clk),
    .ce   (port_kind != PORT_IDLE),
    .we   (port_kind == PORT_MERGE_WRITE),
    .addr (port_addr),
    .wdata(merge_word),
    .rdata(store_word)
  );

  // Follow each access to its read data
  always_ff @(posedge clk) begin
    if (rst) begin
      last_kind <= PORT_IDLE;
    end else begin
      last_kind <= port_kind;
    end
  end

  always_ff @(posedge clk) begin
    last_addr <= port_addr;
    flag_before <= flags[port_addr];
  end

  // Add the dump value to the word just read, or start a new sum on a cleared word
  // The read data goes straight through the adder into the write port in one cycle, which keeps
  // the merge atomic. This is the top's longest path: macro clock-to-output, a 48-bit add and the
  // macro's write-data setup.
  assign merge_addend = {{24{merge_value[23]}}, merge_value};
  assign merge_sum = store_word[STORE_SUM_MSB:STORE_SUM_LSB] + merge_addend;
  assign merge_count = (store_word[STORE_COUNT_MSB:STORE_COUNT_LSB] == 16'hffff) ? 16'hffff : store_word[STORE_COUNT_MSB:STORE_COUNT_LSB] + 16'd1;
  assign merge_word = flag_before ? {16'd1, merge_addend} : {merge_count, merge_sum};

  // Set a word's cleared flag as the update reads it, clear it as a merge writes it
  always_ff @(posedge engine_clk) begin
    if (rst || channel_reset) begin
      flags <= '1;
    end else if (port_kind == PORT_UPDATE_READ) begin
      flags[port_addr] <= 1'b1;
    end else if (port_kind == PORT_MERGE_WRITE) begin
      flags[port_addr] <= 1'b0;
    end
  end

  // Take one store read at a time
  assign read_ready = !read_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_busy <= 1'b0;
    end else if (read_valid && read_ready) begin
      read_busy <= 1'b1;
    end else if (sts_valid && sts_ready && sts_last) begin
      read_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_held <= 1'b0;
    end else if (read_valid && read_ready) begin
      read_held <= 1'b1;
    end else if (store_grant) begin
      read_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid && read_ready) begin
      read_addr_held <= read_addr;
    end
  end

  // Send the answer as four status words in a row
  always_ff @(posedge clk) begin
    if (rst) begin
      answer_valid <= 1'b0;
    end else if (last_kind == PORT_STORE_READ) begin
      answer_valid <= 1'b1;
    end else if (sts_ready && sts_last) begin
      answer_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (last_kind == PORT_STORE_READ) begin
      answer_part <= 2'd0;
      answer_addr <= last_addr;
      answer_word <= flag_before ? 64'd0 : store_word;
    end else if (answer_valid && sts_ready) begin
      answer_part <= answer_part + 2'd1;
    end
  end

  assign sts_valid = answer_valid;
  assign sts_last = (answer_part == 2'd3);
  assign sts_data = {STS_STORE, channel, answer_part, 2'b0, answer_addr, answer_word[16*answer_part +: 16]};

  // Sequence the update reads, four words per pair
  // A pair starts only while its result has a place in the step queue.
  assign update_request = busy && !reads_done && ((update_word != 2'd0) || (credits < 3'd4));

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      busy <= 1'b0;
      reads_done <= 1'b0;
    end else if (update_start) begin
      busy <= 1'b1;
      reads_done <= 1'b0;
    end else if (update_grant && (update_pair == 6'd63) && (update_word == 2'd3)) begin
      reads_done <= 1'b1;
    end else if (end_taken) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (update_start) begin
      update_pair <= '0;
      update_word <= '0;
    end else if (update_grant) begin
      update_word <= update_word + 2'd1;
      if (update_word == 2'd3) begin
        update_pair <= update_pair + 6'd1;
      end
    end
  end

  // Register the words read, a cleared word counting zero
  always_ff @(posedge engine_clk) begin
    if (rst) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= (last_kind == PORT_UPDATE_READ);
    end
  end

  always_ff @(posedge engine_clk) begin
    if (last_kind == PORT_UPDATE_READ) begin
      word_index <= last_addr[1:0];
      word_pair <= last_addr[7:2];
      word_sum <= flag_before ? 48'd0 : store_word[STORE_SUM_MSB:STORE_SUM_LSB];
    end
  end

  // Sum the pair's four words
  always_ff @(posedge engine_clk) begin
    if (rst) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= word_valid && (word_index == 2'd3);
    end
  end

  always_ff @(posedge engine_clk) begin
    if (word_valid) begin
      total_pair <= word_pair;
      if (word_index == 2'd0) begin
        total <= {{2{word_sum[47]}}, word_sum};
      end else begin
        total <= total + {{2{word_sum[47]}}, word_sum};
      end
    end
  end

  // Step against the sign of the sum, or with it when the polarity bit is set
  assign limit = 50'(threshold) << THRESHOLD_SHIFT;
  assign above = $signed(total) > $signed(limit);
  assign below = $signed(total) < -$signed(limit);
  assign step_needed = total_valid && (above || below);
  assign step_up = !(above ^ polarity);

  // Queue the steps for the command port
  assign queue_empty = (queue_write == queue_read);
  assign queue_full = (queue_write[1:0] == queue_read[1:0]) && (queue_write[2] != queue_read[2]);

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      queue_write <= '0;
    end else if (step_needed) begin
      queue_write <= queue_write + 3'd1;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (step_needed) begin
      queue_pair[queue_write[1:0]] <= total_pair;
      queue_up[queue_write[1:0]] <= step_up;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      queue_read <= '0;
    end else if (step_taken) begin
      queue_read <= queue_read + 3'd1;
    end
  end

  // Send the steps, then the update end once every pair is settled
  assign end_ready = busy && reads_done && (credits == 3'd0);
  assign cmd_valid = !queue_empty || end_ready;
  assign cmd_data = queue_empty ? {OP_UPDATE_END, 28'd0}
                                : {OP_STEP, 4'd0, 2'd0, queue_pair[queue_read[1:0]], 15'd0, queue_up[queue_read[1:0]]};
  assign command_taken = cmd_valid && cmd_ready;
  assign step_taken = command_taken && !queue_empty;
  assign end_taken = command_taken && queue_empty;

  // Count pairs between their first read and their result leaving
  assign credit_take = update_grant && (update_word == 2'd0);
  assign credit_free_result = total_valid && !step_needed;
  assign credit_free_command = step_taken;

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      credits <= '0;
    end else begin
      credits <= credits + {2'd0, credit_take} - {2'd0, credit_free_result} - {2'd0, credit_free_command};
    end
  end

  // Count updates and steps
  always_ff @(posedge engine_clk) begin
    if (rst) begin
      updates <= '0;
    end else if (end_taken) begin
      updates <= updates + 16'd1;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      steps <= '0;
    end else if (step_taken) begin
      steps <= steps + 16'd1;
    end
  end

  // A merge read is followed by its write to the same word
  assert property (@(posedge clk) disable iff (rst !== 1'b0) port_kind == PORT_MERGE_READ |=> port_kind == PORT_MERGE_WRITE && $stable(port_addr))
    else $error("merge not atomic");

  // One user of the store port at a time, the merge write first
  assert property (@(posedge clk) disable iff (rst !== 1'b0) $onehot0({merge_grant, store_grant, update_grant}))
    else $error("store port granted twice");
  assert property (@(posedge clk) disable iff (rst !== 1'b0) port_kind == PORT_MERGE_READ |-> !(merge_grant || store_grant || update_grant))
    else $error("store port taken during a merge");

  // An update read leaves the word's flag set, a merge write leaves it clear
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || channel_reset !== 1'b0) port_kind == PORT_UPDATE_READ |=> flags[$past(port_addr)])
    else $error("flag not set at update read");
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || channel_reset !== 1'b0) port_kind == PORT_MERGE_WRITE |=> !flags[$past(port_addr)])
    else $error("flag not cleared at merge write");

  // Nothing in the gated engine moves while its clock is stopped
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !engine_active |-> !(dump_take || merge_grant || update_grant || update_start || command_taken || word_valid || total_valid || last_kind == PORT_UPDATE_READ || port_kind == PORT_UPDATE_READ || port_kind == PORT_MERGE_WRITE))
    else $error("engine event with its clock stopped");

  // The step queue never overflows and the credits stay in range
  assert property (@(posedge clk) disable iff (rst !== 1'b0) step_needed |-> !queue_full)
    else $error("step queue overflow");
  assert property (@(posedge clk) disable iff (rst !== 1'b0) credits <= 3'd4)
    else $error("credit count out of range");

endmodule
