--- a/rtl/qrd.sv
+++ b/rtl/qrd.sv
@@ -44,6 +44,7 @@
   logic [15:0] start_sequence;
   logic [15:0] start_sqrt_alpha;
   logic        start_end_of_burst;
+  logic        start_first_of_burst;
   logic        start_invalid;
   logic        release_estimate;
   logic        drop_take;
@@ -66,6 +67,7 @@
     .start_sequence        (start_sequence),
     .start_sqrt_alpha      (start_sqrt_alpha),
     .start_end_of_burst    (start_end_of_burst),
+    .start_first_of_burst  (start_first_of_burst),
     .start_invalid         (start_invalid),
     .slot_release          (release_estimate),
     .drop_take             (drop_take),
@@ -259,6 +261,7 @@
   logic                  out_write_trailer;
   logic [15:0]           out_sequence;
   logic                  out_end_of_burst;
+  logic                  out_first_of_burst;
   logic                  out_invalid;
   logic [7:0]            out_order;
   logic                  packet_done;
@@ -270,6 +273,7 @@
     .start_sequence       (start_sequence),
     .start_sqrt_alpha     (start_sqrt_alpha),
     .start_end_of_burst   (start_end_of_burst),
+    .start_first_of_burst (start_first_of_burst),
     .start_invalid        (start_invalid),
     .packet_slot_free     (packet_slot_free),
     .start                (start),
@@ -339,6 +343,7 @@
     .out_write_trailer    (out_write_trailer),
     .out_sequence         (out_sequence),
     .out_end_of_burst     (out_end_of_burst),
+    .out_first_of_burst   (out_first_of_burst),
     .out_invalid          (out_invalid),
     .out_order            (out_order),
     .packet_done          (packet_done)
@@ -498,6 +503,7 @@
     .out_write_trailer        (out_write_trailer),
     .out_sequence             (out_sequence),
     .out_end_of_burst         (out_end_of_burst),
+    .out_first_of_burst       (out_first_of_burst),
     .out_invalid              (out_invalid),
     .out_order                (out_order),
     .drop_count               (drop_count),
--- a/rtl/qrd_in.sv
+++ b/rtl/qrd_in.sv
@@ -17,6 +17,7 @@
   output logic [15:0] start_sequence,
   output logic [15:0] start_sqrt_alpha,
   output logic        start_end_of_burst,
+  output logic        start_first_of_burst,
   output logic        start_invalid,
   input  logic        slot_release,
   input  logic        drop_take,
@@ -85,6 +86,7 @@
   settings_t        start_settings;
   logic [15:0]      position_q;
   logic [15:0]      start_position;
+  logic             burst_open_q;
 
   // Buffer the stream
   assign tail = buffer_valid_q[head_q] ? !head_q : head_q;
@@ -315,4 +317,15 @@
       position_q <= start_end_of_burst ? 16'd0 : start_position + 16'd1;
   end
 
+  // Release 1.2: a burst starts where a configuration takes effect or no burst is open; the open burst is
+  // recorded in one bit, since the position wraps under tone_count 0
+  assign start_first_of_burst = head_applies || !burst_open_q;
+
+  always_ff @(posedge clk) begin
+    if (reset)
+      burst_open_q <= 1'b0;
+    else if (start)
+      burst_open_q <= !start_end_of_burst;
+  end
+
 endmodule
--- a/rtl/qrd_out.sv
+++ b/rtl/qrd_out.sv
@@ -33,6 +33,7 @@
   input  logic                out_write_trailer,
   input  logic [15:0]         out_sequence,
   input  logic                out_end_of_burst,
+  input  logic                out_first_of_burst,
   input  logic                out_invalid,
   input  logic [7:0]          out_order,
   input  logic [15:0]         drop_count,
@@ -136,7 +137,8 @@
   end
 
   logic [63:0] trailer;
-  assign trailer = {16'd0, drop_count, out_sequence, 6'd0, out_invalid, out_end_of_burst, out_order};
+  assign trailer = {16'd0, drop_count, out_sequence, 5'd0, out_first_of_burst, out_invalid, out_end_of_burst,
+                    out_order};
   assign drop_take = out_write_valid && out_write_trailer;
 
   assign out_memory_write_enable = {out_write_valid && out_write_memory, out_write_valid && !out_write_memory};
--- a/rtl/qrd_seq.sv
+++ b/rtl/qrd_seq.sv
@@ -13,6 +13,7 @@
   input  logic [15:0]            start_sequence,
   input  logic [15:0]            start_sqrt_alpha,
   input  logic                   start_end_of_burst,
+  input  logic                   start_first_of_burst,
   input  logic                   start_invalid,
   input  logic                   packet_slot_free,
   output logic                   start,
@@ -91,6 +92,7 @@
   output logic                   out_write_trailer,
   output logic [15:0]            out_sequence,
   output logic                   out_end_of_burst,
+  output logic                   out_first_of_burst,
   output logic                   out_invalid,
   output logic [7:0]             out_order,
   output logic                   packet_done
@@ -126,6 +128,7 @@
   logic [7:0][15:0]       context_sequence;
   logic [7:0][15:0]       context_sqrt_alpha;
   logic [7:0]             context_end_of_burst;
+  logic [7:0]             context_first_of_burst;
   logic [7:0]             context_invalid;
   logic [7:0][3:0][1:0]   context_order;
 
@@ -145,6 +148,7 @@
       context_sequence[next_frame] <= start_sequence;
       context_sqrt_alpha[next_frame] <= start_sqrt_alpha;
       context_end_of_burst[next_frame] <= start_end_of_burst;
+      context_first_of_burst[next_frame] <= start_first_of_burst;
       context_invalid[next_frame] <= start_invalid;
     end
   end
@@ -423,6 +427,7 @@
     out_write_trailer <= out_row[OUT_WRITE_TRAILER];
     out_sequence <= out_row_sequence;
     out_end_of_burst <= context_end_of_burst[out_context];
+    out_first_of_burst <= context_first_of_burst[out_context];
     out_invalid <= context_invalid[out_context];
     out_order <= context_order[out_context];
     release_estimate <= release_row[RELEASE_VALID] && context_active[context_of(frame, release_row[RELEASE_PHASE +: 3])]
