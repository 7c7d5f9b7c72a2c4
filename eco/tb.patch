--- a/tb/qrd_tb.sv
+++ b/tb/qrd_tb.sv
@@ -103,6 +103,7 @@
   logic [63:0] expected_beats[$];
   int          expected_sequence[$];
   longint      expected_since[$];
+  int          expected_sqrt_alpha[$];
   bit          expected_isolated[$];
   int          out_index;
   int          packets_done;
@@ -230,12 +231,35 @@
 
   task automatic push_config(int sqrt_alpha, int tone_count, int gap);
     logic [63:0] data;
+    if (sqrt_alpha < 1 || sqrt_alpha > 32767)
+      fail($sformatf("push_config: sqrt_alpha %0d would be dropped", sqrt_alpha));
     data = {$urandom, 32'h0};
     data[15:0] = sqrt_alpha[15:0];
     data[31:16] = tone_count[15:0];
     push_beat(data, 1'b1, 1'b1, gap);
   endtask
 
+  // Configuration beat that release 1.4 drops, counted as a dropped packet
+  task automatic push_rejected_config(logic [15:0] sqrt_alpha, int tone_count, int gap);
+    logic [63:0] data;
+    if (qrd_model_config_kept(sqrt_alpha))
+      fail($sformatf("push_rejected_config: sqrt_alpha %0d would be kept", sqrt_alpha));
+    sent_dropped++;
+    data = {$urandom, 32'h0};
+    data[15:0] = sqrt_alpha;
+    data[31:16] = tone_count[15:0];
+    push_beat(data, 1'b1, 1'b1, gap);
+  endtask
+
+  function automatic logic [15:0] random_rejected_sqrt_alpha();
+    case ($urandom_range(0, 3))
+      0: return 16'h0000;
+      1: return 16'h8000;
+      2: return 16'hffff;
+      default: return 16'h8000 | 16'($urandom);
+    endcase
+  endfunction
+
   task automatic push_random_estimate(int gap);
     int h_re[4][4];
     int h_im[4][4];
@@ -261,10 +285,14 @@
     end
   endtask
 
-  // Malformed packet of the given kind; kinds 0 and 1 start with tuser high and are dropped, the others are tones
+  // Malformed packet of the given kind; kinds 0, 1 and 6 start with tuser high and are dropped, the others are tones
   task automatic push_malformed(int kind, int gap);
     logic [63:0] data;
     int length, marked;
+    if (kind == 6) begin
+      push_rejected_config(random_rejected_sqrt_alpha(), random_range(0, 8), gap);
+      return;
+    end
     if (kind < 2) sent_dropped++;
     else sent_invalid++;
     case (kind)
@@ -393,6 +421,7 @@
     /*verilator unroll_disable*/ for (int b = 0; b < 14; b++) expected_beats.push_back(beats[b]);
     expected_sequence.push_back(sequence_number);
     expected_since.push_back(cycle);
+    expected_sqrt_alpha.push_back(config_sqrt_alpha);
     expected_isolated.push_back(isolated);
 
     // order statistics
@@ -440,7 +469,12 @@
     if (n == 1 && beat.user && !beat.last) dropped_known++;
     if (!beat.last) return;
 
-    if (packet_user[0] && n == 1) begin
+    if (packet_user[0] && n == 1 && !qrd_model_config_kept(beat.data[15:0])) begin
+      // configuration beat with sqrt_alpha zero or negative, dropped whole
+      dropped_known++;
+      dropped_total++;
+      if (verbose) $display("[cycle %0d] configuration beat with sqrt_alpha %h dropped", cycle, beat.data[15:0]);
+    end else if (packet_user[0] && n == 1) begin
       // configuration beat; one with no tone since the previous one takes that one's place
       config_sqrt_alpha = int'(beat.data[15:0]);
       qrd_model_new_burst(burst_state, int'(beat.data[31:16]));
@@ -490,7 +524,8 @@
 
     if (out_index < 13) begin
       if (data !== expected)
-        fail($sformatf("packet %0d beat %0d: got %h, model %h", expected_sequence[0], out_index, data, expected));
+        fail($sformatf("packet %0d beat %0d: got %h, model %h under sqrt_alpha %0d", expected_sequence[0], out_index,
+                       data, expected, expected_sqrt_alpha[0]));
     end else begin
       dropped = int'(data[47:32]);
       if (data[31:0] !== expected[31:0] || data[63:48] !== 16'h0)
@@ -510,6 +545,7 @@
       end
       void'(expected_sequence.pop_front());
       void'(expected_since.pop_front());
+      void'(expected_sqrt_alpha.pop_front());
       void'(expected_isolated.pop_front());
       packets_done++;
     end
@@ -532,6 +568,7 @@
     expected_beats.delete();
     expected_sequence.delete();
     expected_since.delete();
+    expected_sqrt_alpha.delete();
     expected_isolated.delete();
     config_first_tone.delete();
 
@@ -809,6 +846,14 @@
     return count;
   endfunction
 
+  function automatic int trailer_dropped_sum(int first);
+    int sum;
+    sum = 0;
+    /*verilator unroll_disable*/ for (int p = first; p < packets_received(); p++)
+      sum += int'(received_beats[14 * p + 13][47:32]);
+    return sum;
+  endfunction
+
   // Flags that the test itself expects, one entry a tone
   bit planned_end_of_burst[$];
   bit planned_invalid[$];
@@ -1286,13 +1331,15 @@
     end
   endtask
 
-  // The next tone must already be on the stream in the first cycle after reset
-  task automatic present_after_reset(string phase);
+  // The next tone, or with user set the next configuration beat, must be on the stream in the first cycle after reset
+  task automatic present_after_reset(string phase, bit user = 1'b0);
+    string what;
+    what = user ? "configuration beat" : "tone";
     step();
-    if (cycle != release_cycle || s_axis_tvalid !== 1'b1 || s_axis_tuser !== 1'b0)
-      fail($sformatf("%s: no tone presented in the first cycle after reset", phase));
+    if (cycle != release_cycle || s_axis_tvalid !== 1'b1 || s_axis_tuser !== user)
+      fail($sformatf("%s: no %s presented in the first cycle after reset", phase, what));
     else
-      $display("[cycle %0d] %s: tone presented in the first cycle after reset, s_axis_tready %b", cycle, phase,
+      $display("[cycle %0d] %s: %s presented in the first cycle after reset, s_axis_tready %b", cycle, phase, what,
                late_s_tready);
   endtask
 
@@ -1439,6 +1486,140 @@
     check_plan("one-cycle reset in mid-burst: first_of_burst on the first tone after reset", first, 0, 0);
   endtask
 
+  // Release 1.4 drops a configuration beat whose sqrt_alpha is zero or has bit 15 set. The model checks every packet
+  // under the sqrt_alpha it expects, and each phase plans the flags and counts its dropped packets.
+  task automatic test_rejects();
+    int first, first_sequence, busy_base, beat_base, trailer_base, rejected_beat;
+    longint lower_bound, entered, room_trailer, give_up;
+
+    ready_mode = READY_HIGH;
+
+    // sqrt_alpha 0, 0x8000 and 0xffff dropped, 1 and 32767 kept
+    first = packets_received();
+    first_sequence = sequence_next;
+    push_config(3000, 2, 0);
+    push_planned_tones(1, 0, 2);
+    push_rejected_config(16'h0000, 1, 0);
+    push_planned_tones(1, 1, 2);
+    push_rejected_config(16'h8000, 3, 0);
+    push_planned_tones(2, 0, 2);
+    push_rejected_config(16'hffff, 0, 0);
+    push_planned_tones(1, 0, 2);
+    push_config(1, 3, 0);
+    push_planned_tones(3, 0, 3);
+    push_config(32767, 1, 0);
+    push_planned_tones(2, 0, 1);
+    drain("sqrt_alpha values", 200);
+    check_plan("sqrt_alpha 0, 0x8000 and 0xffff dropped, 1 and 32767 kept", first, first_sequence, 3);
+
+    // a dropped beat inside a burst, queued behind its tones and then at an idle block
+    first = packets_received();
+    first_sequence = sequence_next;
+    push_config(2000, 4, 0);
+    push_planned_tones(2, 0, 4);
+    push_rejected_config(16'h8000, 2, 0);
+    push_planned_tones(3, 2, 4);
+    drain("dropped beat inside a burst, queued", 200);
+    push_rejected_config(16'h0000, 1, 40);
+    push_planned_tones(3, 1, 4);
+    drain("dropped beat inside a burst, idle", 200);
+    check_plan("dropped beat inside a burst: the count goes on, no first_of_burst", first, first_sequence, 2);
+
+    // a dropped beat right after a kept one, at an idle block and queued behind tones
+    first = packets_received();
+    first_sequence = sequence_next;
+    push_config(2600, 3, 0);
+    push_rejected_config(16'hffff, 1, 0);
+    push_planned_tones(4, 0, 3);
+    push_config(3400, 2, 0);
+    push_rejected_config(16'h0000, 5, 0);
+    push_planned_tones(3, 0, 2);
+    drain("dropped beat after a kept one, queued", 200);
+    push_config(2800, 2, 30);
+    push_rejected_config(16'h8000, 0, 30);
+    push_planned_tones(3, 0, 2);
+    drain("dropped beat after a kept one, idle", 200);
+    check_plan("dropped beat after a kept one: the kept one applies to the next tone", first, first_sequence, 3);
+
+    // A dropped beat behind two queued entries waits for room like a kept one. The input buffer holds it and one
+    // beat behind it, so the second beat after it must wait until the first entry's tone starts.
+    first = packets_received();
+    first_sequence = sequence_next;
+    busy_base = tone_done_cycle.size();
+    beat_base = beat_accept_cycle.size();
+    trailer_base = trailer_cycle.size();
+    push_config(2000, 0, 0);
+    push_planned_tones(6, 0, 0);
+    push_config(3300, 2, 0);
+    push_planned_tones(1, 0, 2);
+    push_config(3600, 3, 0);
+    push_planned_tones(1, 0, 3);
+    push_rejected_config(16'h8001, 1, 0);
+    push_planned_tones(3, 1, 3);
+    drain("dropped beat at a full FIFO", 200);
+    check_plan("dropped beat at a full FIFO", first, first_sequence, 1);
+    rejected_beat = beat_base + 1 + 8 * 6 + 1 + 8 + 1 + 8;
+    if (beat_accept_cycle.size() <= rejected_beat + 2 || trailer_cycle.size() <= trailer_base + 6) begin
+      fail("dropped beat at a full FIFO: the sequence did not complete");
+    end else begin
+      lower_bound = tone_done_cycle[busy_base] + 5 * longint'(FRAME);
+      entered = beat_accept_cycle[rejected_beat + 2];
+      room_trailer = trailer_cycle[trailer_base + 6];
+      $display("[cycle %0d] second beat after the dropped beat entered at cycle %0d (bounds %0d to %0d)", cycle,
+               entered, lower_bound, room_trailer);
+      if (entered < lower_bound)
+        fail($sformatf("second beat after the dropped beat entered at cycle %0d, before cycle %0d", entered,
+                       lower_bound));
+      if (entered > room_trailer)
+        fail($sformatf("dropped beat still waiting at cycle %0d, after the first entry's packet left", entered));
+    end
+
+    // reset while a dropped beat waits for room, then a dropped beat in the first cycle after reset
+    beat_base = beat_accept_cycle.size();
+    push_config(2000, 0, 0);
+    repeat (6) push_random_estimate(0);
+    push_config(3300, 2, 0);
+    push_random_estimate(0);
+    push_config(3600, 3, 0);
+    push_random_estimate(0);
+    push_rejected_config(16'h0000, 1, 0);
+    push_random_estimate(0);
+    rejected_beat = beat_base + 1 + 8 * 6 + 1 + 8 + 1 + 8;
+    give_up = cycle + 3000;
+    while (beat_accept_cycle.size() < rejected_beat + 2 && cycle < give_up) step();
+    cycles(20);
+    if (beat_accept_cycle.size() != rejected_beat + 2 || !in_valid)
+      fail($sformatf("no dropped beat waiting for room before reset, %0d beats in",
+                     beat_accept_cycle.size() - beat_base));
+    $display("[cycle %0d] reset with a dropped beat waiting for room", cycle);
+    in_queue.delete();
+    apply_reset(2);
+    first = packets_received();
+    push_rejected_config(16'h8000, 2, 0);
+    push_planned_tones(3, 0, 0);
+    present_after_reset("dropped beat after reset", 1'b1);
+    drain("dropped beat after reset", 200);
+    check_plan("dropped beats at and after reset: the configuration of reset applies", first, 0, 1);
+
+    // A short run of dropped beats inside a burst, then one long enough to go on while the trailers of the four
+    // tones before it are built, so that some dropped beat meets the trailer's take of the count.
+    first = packets_received();
+    first_sequence = sequence_next;
+    push_config(2400, 3, 0);
+    push_planned_tones(1, 0, 3);
+    push_rejected_config(16'h0000, 1, 0);
+    push_rejected_config(16'h8000, 2, 0);
+    push_rejected_config(16'hffff, 0, 0);
+    push_rejected_config(16'hc350, 7, 0);
+    push_rejected_config(16'h8001, 3, 0);
+    push_rejected_config(16'h0000, 2, 0);
+    push_planned_tones(4, 1, 3);
+    repeat (800) push_rejected_config(random_rejected_sqrt_alpha(), random_range(0, 8), 0);
+    push_planned_tones(2, 5, 3);
+    drain("runs of dropped beats", 200);
+    check_plan("runs of dropped beats: the burst goes on", first, first_sequence, 806);
+  endtask
+
   task automatic test_layers();
     int h_re[4][4], h_im[4][4];
     int alphas[3] = '{4096, 6000, 8192};
@@ -1670,11 +1851,22 @@
       push_malformed(n % 6, random_range(0, 30));
       if (n % 3 != 2) push_random_estimate(random_range(0, 30));
       if (n % 9 == 4) push_config(random_range(500, 9000), random_range(1, 6), 0);
+      if (n % 4 == 1) push_malformed(6, random_range(0, 30));
     end
+
+    // a run of dropped packets, configuration beats among them
+    push_malformed(6, 0);
+    push_malformed(0, 0);
+    push_malformed(6, 0);
+    push_malformed(6, 0);
+    push_malformed(1, 0);
+    push_malformed(6, 0);
     push_malformed(4, 0);
     push_malformed(0, 0);
     push_random_estimate(5);
     drain("malformed packets");
+    if (trailer_dropped_sum(0) != sent_dropped)
+      fail($sformatf("trailers report %0d dropped packets in all, %0d sent", trailer_dropped_sum(0), sent_dropped));
     if (dropped_total != sent_dropped || invalid_total != sent_invalid)
       fail($sformatf("%0d dropped and %0d malformed tones counted, %0d and %0d sent", dropped_total, invalid_total,
                      sent_dropped, sent_invalid));
@@ -2013,7 +2205,7 @@
     case (test_name)
       "random":       test_random();
       "order":        begin test_order(); test_layers(); end
-      "config":       begin test_config(); test_bursts(); end
+      "config":       begin test_config(); test_bursts(); test_rejects(); end
       "highsnr":      test_highsnr();
       "backtoback":   test_backtoback();
       "backpressure": test_backpressure();
@@ -2024,6 +2216,7 @@
       "mixed":        test_mixed();
       "bursts":       test_bursts();
       "burst_start":  test_burst_start();
+      "rejects":      test_rejects();
       "layers":       test_layers();
       "soak_burst":   test_soak_burst();
       "soak_wrap":    test_soak_wrap();
