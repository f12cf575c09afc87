diff -ruN a/rtl/xru_record.sv b/rtl/xru_record.sv
--- a/rtl/xru_record.sv
+++ b/rtl/xru_record.sv
@@ -3,7 +3,8 @@
 // into a short queue, and the write port takes one word a cycle from the queue head (or the S4
 // header directly when the queue is empty). Counter and event records are written only while
 // admission is closed and no beat is in flight, and the 64 fail counters are counted from the
-// S1 fail vector and cleared after a full dump.
+// S1 fail vector and cleared after a full dump. Each counter record carries a two-bit sequence
+// number, which advances with that clear, and each data word its own index.
 //
 // Every register here but record_enable drives the log memory's write port or data that it takes,
 // so it sees the resets only at an edge of clk: rst_n is the core reset and link_rst_n either
@@ -133,6 +134,7 @@
   logic [COUNTER_BITS-1:0]      counter [OUTPUTS];
   logic [7:0]                   counter_group_clk;
   logic [4:0]                   pair;
+  logic [1:0]                   counter_sequence;
 
   // Valid bits and unit enables
   always_ff @(posedge clk or negedge rst_n) begin
@@ -404,14 +406,23 @@
       KIND_CMD_EVENT: special_data = {1'b1, REC_EVENT, current_pattern, 9'd0, cmd_event_code};
       default: begin
         if (special_word == '0) begin
-          special_data = {1'b1, REC_COUNTER, current_pattern, 17'd0};
+          special_data = {1'b1, REC_COUNTER, current_pattern, 15'd0, counter_sequence};
         end else begin
-          special_data = {8'd0, counter[2*pair+1], counter[2*pair]};
+          special_data = {3'd0, pair, counter[2*pair+1], counter[2*pair]};
         end
       end
     endcase
   end
 
+  // Counter record sequence number
+  always_ff @(posedge unit_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      counter_sequence <= '0;
+    end else if (counters_clear) begin
+      counter_sequence <= counter_sequence + 1'b1;
+    end
+  end
+
   // Write port, one word a cycle
   always_comb begin
     write_valid = 1'b0;
