--- a/rtl/qrd_in.sv
+++ b/rtl/qrd_in.sv
@@ -42,6 +42,7 @@
   logic [1:0][63:0] buffer_data_q;
   logic [1:0]       buffer_last_q;
   logic [1:0]       buffer_user_q;
+  logic [1:0]       buffer_alpha_bad_q;
   logic             head_q;
   logic             tail;
   logic             room_next;
@@ -60,6 +61,11 @@
   logic             complete;
   logic             malformed;
   logic             drop;
+  logic             config_beat;
+  logic             alpha_bad;
+  logic             config_reject;
+  logic             config_reject_q;
+  logic             drop_now;
 
   logic [15:0]      sequence_q;
   logic [15:0]      started_q;
@@ -98,12 +104,14 @@
     assign load = s_axis_tready && tail == k;
     assign taken = take && head_q == k;
 
-    // Load the free entry straight from the port
+    // Load the free entry straight from the port. Release 1.4: note a sqrt_alpha field that is zero or negative as
+    // the beat enters, since the head's data reaches the take logic too late for the test.
     always_ff @(posedge clk) begin
       if (load) begin
         buffer_data_q[k] <= s_axis_tdata;
         buffer_last_q[k] <= s_axis_tlast;
         buffer_user_q[k] <= s_axis_tuser;
+        buffer_alpha_bad_q[k] <= s_axis_tdata[15] || s_axis_tdata[15:0] == 16'd0;
       end
     end
 
@@ -240,13 +248,20 @@
   assign estimate_available = sequence_q != started_q;
   assign start_sequence = started_q;
 
-  // Count dropped packets
+  // Count dropped packets. A rejected configuration beat is counted one cycle after it is taken, because the
+  // counter sits across the block from the input buffer. No dropped packet ends in that cycle, so the two never meet.
+  always_ff @(posedge clk) begin
+    config_reject_q <= config_reject;
+  end
+
+  assign drop_now = (take && drop) || config_reject_q;
+
   always_ff @(posedge clk) begin
     if (reset)
       drop_count_q <= '0;
     else if (drop_take)
-      drop_count_q <= {15'd0, take && drop};
-    else if (take && drop && drop_count_q != 16'hffff)
+      drop_count_q <= {15'd0, drop_now};
+    else if (drop_now && drop_count_q != 16'hffff)
       drop_count_q <= drop_count_q + 16'd1;
   end
 
@@ -256,7 +271,12 @@
   assign newest_tag = config_tag_q[config_count_q[1]];
   assign replace = config_count_q != 2'd0 && newest_tag == sequence_q;
   assign config_room = replace || config_count_q != 2'd2;
-  assign config_take = take && state_q == IDLE && head_user && head_last;
+  // Release 1.4: a configuration beat whose sqrt_alpha is zero or negative is malformed. It waits for room like any
+  // configuration beat, is then taken and dropped whole, and counts as a dropped packet.
+  assign config_beat = take && state_q == IDLE && head_user && head_last;
+  assign alpha_bad = buffer_alpha_bad_q[head_q];
+  assign config_reject = config_beat && alpha_bad;
+  assign config_take = config_beat && !alpha_bad;
   assign config_push = config_take && !replace;
 
   assign config_new.sqrt_alpha = head_data[15:0];
