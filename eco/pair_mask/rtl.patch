diff -ruN a/rtl/dac_backend.sv b/rtl/dac_backend.sv
--- a/rtl/dac_backend.sv
+++ b/rtl/dac_backend.sv
@@ -90,6 +90,7 @@
   logic [3:0]         polarity;
   logic [3:0][15:0]   threshold;
   logic [3:0][3:0]    sweeps;
+  logic [3:0][63:0]   pair_mask;
   logic [3:0]         engine_busy;
   logic [3:0][15:0]   updates;
   logic [3:0][15:0]   steps;
@@ -177,6 +178,7 @@
     .polarity  (polarity[0]),
     .threshold (threshold[0]),
     .sweeps    (sweeps[0]),
+    .pair_mask (pair_mask[0]),
     .dump_valid(dump_valid[0]),
     .dump_data (dump_data[0]),
     .dump_ready(dump_ready[0]),
@@ -287,6 +289,7 @@
     .polarity  (polarity[1]),
     .threshold (threshold[1]),
     .sweeps    (sweeps[1]),
+    .pair_mask (pair_mask[1]),
     .dump_valid(dump_valid[1]),
     .dump_data (dump_data[1]),
     .dump_ready(dump_ready[1]),
@@ -397,6 +400,7 @@
     .polarity  (polarity[2]),
     .threshold (threshold[2]),
     .sweeps    (sweeps[2]),
+    .pair_mask (pair_mask[2]),
     .dump_valid(dump_valid[2]),
     .dump_data (dump_data[2]),
     .dump_ready(dump_ready[2]),
@@ -507,6 +511,7 @@
     .polarity  (polarity[3]),
     .threshold (threshold[3]),
     .sweeps    (sweeps[3]),
+    .pair_mask (pair_mask[3]),
     .dump_valid(dump_valid[3]),
     .dump_data (dump_data[3]),
     .dump_ready(dump_ready[3]),
@@ -578,6 +583,7 @@
     .polarity    (polarity),
     .threshold   (threshold),
     .sweeps      (sweeps),
+    .pair_mask   (pair_mask),
     .parity_error(parity_error),
     .tag_error   (tag_error),
     .engine_busy (engine_busy),
diff -ruN a/rtl/dac_pkg.sv b/rtl/dac_pkg.sv
--- a/rtl/dac_pkg.sv
+++ b/rtl/dac_pkg.sv
@@ -123,6 +123,10 @@
   localparam logic [3:0] TOP_STATUS = 4'd4;
   localparam logic [3:0] TOP_UPDATES = 4'd5;
   localparam logic [3:0] TOP_STEPS = 4'd6;
+  localparam logic [3:0] TOP_PAIR_MASK0 = 4'd7;
+  localparam logic [3:0] TOP_PAIR_MASK1 = 4'd8;
+  localparam logic [3:0] TOP_PAIR_MASK2 = 4'd9;
+  localparam logic [3:0] TOP_PAIR_MASK3 = 4'd10;
 
   // Top register bits and reset values
   localparam logic [5:0] DELAY_RESET = 6'd3;
diff -ruN a/rtl/top_learn.sv b/rtl/top_learn.sv
--- a/rtl/top_learn.sv
+++ b/rtl/top_learn.sv
@@ -13,6 +13,7 @@
   input  logic        polarity,
   input  logic [15:0] threshold,
   input  logic [3:0]  sweeps,
+  input  logic [63:0] pair_mask,
   input  logic        dump_valid,
   input  logic [39:0] dump_data,
   output logic        dump_ready,
@@ -95,6 +96,7 @@
   logic [5:0]   word_pair;
   logic [47:0]  word_sum;
   logic         total_valid;
+  logic         total_live;
   logic [5:0]   total_pair;
   logic [49:0]  total;
   logic [49:0]  limit;
@@ -377,6 +379,17 @@
     end
   end
 
+  // Look the pair's mask bit up as its fourth word is registered
+  // A masked pair's total is still formed and frees its credit, but it asks for no step. The lookup
+  // ends in a register beside total_valid, so the threshold compare's path gains no logic.
+  always_ff @(posedge engine_clk) begin
+    if (rst) begin
+      total_live <= 1'b0;
+    end else begin
+      total_live <= word_valid && (word_index == 2'd3) && !pair_mask[word_pair];
+    end
+  end
+
   always_ff @(posedge engine_clk) begin
     if (word_valid) begin
       total_pair <= word_pair;
@@ -392,7 +405,7 @@
   assign limit = 50'(threshold) << THRESHOLD_SHIFT;
   assign above = $signed(total) > $signed(limit);
   assign below = $signed(total) < -$signed(limit);
-  assign step_needed = total_valid && (above || below);
+  assign step_needed = total_live && (above || below);
   assign step_up = !(above ^ polarity);
 
   // Queue the steps for the command port
@@ -487,4 +500,10 @@
   assert property (@(posedge clk) disable iff (rst !== 1'b0) credits <= 3'd4)
     else $error("credit count out of range");
 
+  // A pair asks for a step only in the cycle of its total, and only if unmasked at its lookup
+  assert property (@(posedge clk) disable iff (rst !== 1'b0) step_needed |-> total_valid)
+    else $error("step without a total");
+  assert property (@(posedge clk) disable iff (rst !== 1'b0) word_valid && (word_index == 2'd3) && pair_mask[word_pair] |=> !step_needed)
+    else $error("step for a masked pair");
+
 endmodule
diff -ruN a/rtl/top_packet.sv b/rtl/top_packet.sv
--- a/rtl/top_packet.sv
+++ b/rtl/top_packet.sv
@@ -30,6 +30,7 @@
   output logic [3:0]       polarity,
   output logic [3:0][15:0] threshold,
   output logic [3:0][3:0]  sweeps,
+  output logic [3:0][63:0] pair_mask,
   input  logic [3:0]       parity_error,
   input  logic [3:0]       tag_error,
   input  logic [3:0]       engine_busy,
@@ -223,6 +224,24 @@
     end
   end
 
+  // Write the pair masks, sixteen pairs a register
+  // A set bit holds its pair out of the learning engine's steps. The masks take only the cclk reset.
+  always_ff @(posedge clk) begin
+    for (int c = 0; c < 4; c++) begin
+      if (rst) begin
+        pair_mask[c] <= '0;
+      end else if (pop && to_top_write && (head_channel == 2'(c))) begin
+        case (head_reg)
+          TOP_PAIR_MASK0: pair_mask[c][15:0] <= head_value;
+          TOP_PAIR_MASK1: pair_mask[c][31:16] <= head_value;
+          TOP_PAIR_MASK2: pair_mask[c][47:32] <= head_value;
+          TOP_PAIR_MASK3: pair_mask[c][63:48] <= head_value;
+          default: ;
+        endcase
+      end
+    end
+  end
+
   // Keep the error bits until written with ones
   always_ff @(posedge clk) begin
     for (int c = 0; c < 4; c++) begin
@@ -255,6 +274,10 @@
       TOP_STATUS: top_value = {12'd0, engine_busy[head_channel], in_reset[head_channel], tag_sticky[head_channel], parity_sticky[head_channel]};
       TOP_UPDATES: top_value = updates[head_channel];
       TOP_STEPS: top_value = steps[head_channel];
+      TOP_PAIR_MASK0: top_value = pair_mask[head_channel][15:0];
+      TOP_PAIR_MASK1: top_value = pair_mask[head_channel][31:16];
+      TOP_PAIR_MASK2: top_value = pair_mask[head_channel][47:32];
+      TOP_PAIR_MASK3: top_value = pair_mask[head_channel][63:48];
       default: top_value = 16'd0;
     endcase
   end
