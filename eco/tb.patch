--- a/tb/qrd_tb.sv
+++ b/tb/qrd_tb.sv
@@ -87,8 +87,7 @@
   logic [63:0] packet_data[$];
   bit          packet_user[$];
   int          config_sqrt_alpha;
-  int          config_tone_count;
-  int          burst_count;
+  qrd_burst_t  burst_state;
   int          sequence_next;
   int          dropped_known;
   int          dropped_total;
@@ -383,14 +382,14 @@
 
   // Expected packet of one tone
   task automatic expect_tone(input int h_re[4][4], input int h_im[4][4], input bit end_of_burst, input bit invalid,
-                             input int sequence_number, input bit isolated);
+                             input bit first_of_burst, input int sequence_number, input bit isolated);
     int f_re[4][4], f_im[4][4], qa_re[4][4], qa_im[4][4], order[4], ties, key;
     longint norm[4][4];
     logic [63:0] beats[14];
 
     qrd_model_run(h_re, h_im, config_sqrt_alpha, f_re, f_im, qa_re, qa_im, order, norm, ties);
     qrd_model_beats(f_re, f_im, qa_re, qa_im, order, beats);
-    beats[13] = qrd_model_trailer(order, end_of_burst, invalid, sequence_number);
+    beats[13] = qrd_model_trailer(order, end_of_burst, invalid, first_of_burst, sequence_number);
     /*verilator unroll_disable*/ for (int b = 0; b < 14; b++) expected_beats.push_back(beats[b]);
     expected_sequence.push_back(sequence_number);
     expected_since.push_back(cycle);
@@ -427,6 +426,7 @@
     int h_re[4][4];
     int h_im[4][4];
     bit end_of_burst;
+    bit first_of_burst;
     bit well_formed;
     int n;
 
@@ -443,8 +443,7 @@
     if (packet_user[0] && n == 1) begin
       // configuration beat; one with no tone since the previous one takes that one's place
       config_sqrt_alpha = int'(beat.data[15:0]);
-      config_tone_count = int'(beat.data[31:16]);
-      burst_count = 0;
+      qrd_model_new_burst(burst_state, int'(beat.data[31:16]));
       if (config_first_tone.size() > 0 && config_first_tone[$] == tones_accepted) void'(config_first_tone.pop_back());
       config_first_tone.push_back(tones_accepted);
     end else if (packet_user[0]) begin
@@ -459,12 +458,12 @@
         h_re[b / 2][2 * (b % 2) + 1] = well_formed ? int'($signed(packet_data[b][47:32])) : 0;
         h_im[b / 2][2 * (b % 2) + 1] = well_formed ? int'($signed(packet_data[b][63:48])) : 0;
       end
-      burst_count++;
-      end_of_burst = (config_tone_count != 0 && burst_count % config_tone_count == 0);
-      expect_tone(h_re, h_im, end_of_burst, !well_formed, sequence_next,
+      qrd_model_burst_tone(burst_state, first_of_burst, end_of_burst);
+      expect_tone(h_re, h_im, end_of_burst, !well_formed, first_of_burst, sequence_next,
                   expected_sequence.size() == 0 && ready_mode == READY_HIGH);
-      if (verbose) $display("[cycle %0d] tone %0d in%s, sqrt_alpha %0d, %0d queued", cycle, sequence_next,
-                            well_formed ? "" : " (malformed)", config_sqrt_alpha, expected_sequence.size());
+      if (verbose) $display("[cycle %0d] tone %0d in%s%s%s, sqrt_alpha %0d, %0d queued", cycle, sequence_next,
+                            well_formed ? "" : " (malformed)", first_of_burst ? " first of burst" : "",
+                            end_of_burst ? " end of burst" : "", config_sqrt_alpha, expected_sequence.size());
       if (!well_formed) invalid_total++;
       sequence_next = (sequence_next + 1) % 65536;
       tones_accepted++;
@@ -495,8 +494,8 @@
     end else begin
       dropped = int'(data[47:32]);
       if (data[31:0] !== expected[31:0] || data[63:48] !== 16'h0)
-        fail($sformatf("packet %0d trailer: got %h, model %h (dropped field aside)", expected_sequence[0], data,
-                       expected));
+        fail($sformatf("packet %0d trailer: got %h, model %h (dropped field aside)%s", expected_sequence[0], data,
+                       expected, (data[10] !== expected[10]) ? $sformatf(", first_of_burst %b", data[10]) : ""));
       dropped_reported += dropped;
       if (dropped_reported > dropped_known)
         fail($sformatf("trailers report %0d dropped packets, only %0d sent so far", dropped_reported,
@@ -540,8 +539,7 @@
     while (received_beats.size() % 14 != 0) void'(received_beats.pop_back());
     out_index = 0;
     config_sqrt_alpha = ONE_Q12;
-    config_tone_count = 0;
-    burst_count = 0;
+    qrd_model_new_burst(burst_state, 0);
     sequence_next = 0;
     dropped_known = 0;
     dropped_total = 0;
@@ -814,30 +812,34 @@
   // Flags that the test itself expects, one entry a tone
   bit planned_end_of_burst[$];
   bit planned_invalid[$];
+  bit planned_first_of_burst[$];
 
-  task automatic plan_tone(bit end_of_burst, bit invalid);
+  task automatic plan_tone(bit end_of_burst, bit invalid, bit first_of_burst);
     planned_end_of_burst.push_back(end_of_burst);
     planned_invalid.push_back(invalid);
+    planned_first_of_burst.push_back(first_of_burst);
   endtask
 
-  // Gaussian tones from burst position first on, the flag planned at every multiple of tone_count
+  // Gaussian tones from burst position first on, end_of_burst planned at every multiple of tone_count and
+  // first_of_burst on the tone after it
   task automatic push_planned_tones(int count, int first, int tone_count);
     /*verilator unroll_disable*/ for (int k = first + 1; k <= first + count; k++) begin
       push_random_estimate(0);
-      plan_tone(tone_count != 0 && k % tone_count == 0, 1'b0);
+      plan_tone(tone_count != 0 && k % tone_count == 0, 1'b0, tone_count != 0 ? (k - 1) % tone_count == 0 : k == 1);
     end
   endtask
 
   // Differences between trailers and the plan, the first of each kind, empty if none
   function automatic string plan_mismatch(input logic [63:0] trailers[$], input bit ends[$], input bit invalids[$],
-                                          input int first_sequence, input int dropped);
+                                          input bit firsts[$], input int first_sequence, input int dropped);
     int relative, dropped_sum, count;
     logic [63:0] trailer;
-    string sequence_message, end_message, invalid_message, message;
+    string sequence_message, end_message, invalid_message, first_message, message;
 
     sequence_message = "";
     end_message = "";
     invalid_message = "";
+    first_message = "";
     message = "";
     if (trailers.size() != ends.size())
       message = $sformatf(" %0d packets received, %0d tones sent;", trailers.size(), ends.size());
@@ -855,9 +857,11 @@
         end_message = $sformatf(" end_of_burst %b at relative sequence number %0d;", trailer[8], relative);
       if (trailer[9] !== invalids[k] && invalid_message == "")
         invalid_message = $sformatf(" invalid %b at relative sequence number %0d;", trailer[9], relative);
+      if (trailer[10] !== firsts[k] && first_message == "")
+        first_message = $sformatf(" first_of_burst %b at relative sequence number %0d;", trailer[10], relative);
       dropped_sum += int'(trailer[47:32]);
     end
-    message = {message, sequence_message, end_message, invalid_message};
+    message = {message, sequence_message, end_message, invalid_message, first_message};
     if (dropped_sum != dropped)
       message = {message, $sformatf(" trailers report %0d dropped packets, %0d sent;", dropped_sum, dropped)};
     return message;
@@ -867,21 +871,27 @@
   task automatic check_plan(string phase, int first, int first_sequence, int dropped);
     logic [63:0] trailers[$];
     string message;
-    int ends, invalids;
+    int ends, invalids, firsts;
 
     ends = 0;
     invalids = 0;
+    firsts = 0;
     /*verilator unroll_disable*/ for (int p = first; p < packets_received(); p++) begin
       trailers.push_back(received_beats[14 * p + 13]);
       ends += int'(received_beats[14 * p + 13][8]);
       invalids += int'(received_beats[14 * p + 13][9]);
+      firsts += int'(received_beats[14 * p + 13][10]);
     end
-    message = plan_mismatch(trailers, planned_end_of_burst, planned_invalid, first_sequence, dropped);
-    if (message != "") fail($sformatf("%s:%s", phase, message));
-    else $display("[cycle %0d] %s: %0d trailers as planned, %0d with end_of_burst, %0d invalid", cycle, phase,
-                  trailers.size(), ends, invalids);
+    message = plan_mismatch(trailers, planned_end_of_burst, planned_invalid, planned_first_of_burst, first_sequence,
+                            dropped);
+    if (message != "")
+      fail($sformatf("%s:%s", phase, message));
+    else
+      $display("[cycle %0d] %s: %0d trailers as planned, %0d with first_of_burst, %0d with end_of_burst, %0d invalid",
+               cycle, phase, trailers.size(), firsts, ends, invalids);
     planned_end_of_burst.delete();
     planned_invalid.delete();
+    planned_first_of_burst.delete();
   endtask
 
   // ------------------------------------------------------------------
@@ -1195,7 +1205,7 @@
     /*verilator unroll_disable*/ for (int k = 0; k < 8; k++) push_config(alphas[k], counts[k], (k == 3) ? 300 : 0);
     gaussian_channel(h_re, h_im);
     push_estimate(h_re, h_im, 0);
-    plan_tone(1'b1, 1'b0);
+    plan_tone(1'b1, 1'b0, 1'b1);
     drain("configuration beats in a row");
     check_plan("configuration beats in a row", first, first_sequence, 0);
 
@@ -1227,7 +1237,7 @@
       else if (k == 2 * burst + 2) push_malformed(5, random_range(0, 20));
       else if (k == 3 * burst - 1) push_malformed(3, 0);
       else push_random_estimate(random_range(0, 20));
-      plan_tone((k + 1) % burst == 0, k == burst + 3 || k == 2 * burst + 2 || k == 3 * burst - 1);
+      plan_tone((k + 1) % burst == 0, k == burst + 3 || k == 2 * burst + 2 || k == 3 * burst - 1, k % burst == 0);
     end
     drain("three bursts");
     check_plan("three bursts", first, first_sequence, 3);
@@ -1264,7 +1274,7 @@
       end else begin
         push_random_estimate(0);
       end
-      plan_tone(1'b0, 1'b0);
+      plan_tone(1'b0, 1'b0, k == 0);
     end
     push_config(5000, 3, 0);
     push_planned_tones(4, 0, 3);
@@ -1276,6 +1286,159 @@
     end
   endtask
 
+  // The next tone must already be on the stream in the first cycle after reset
+  task automatic present_after_reset(string phase);
+    step();
+    if (cycle != release_cycle || s_axis_tvalid !== 1'b1 || s_axis_tuser !== 1'b0)
+      fail($sformatf("%s: no tone presented in the first cycle after reset", phase));
+    else
+      $display("[cycle %0d] %s: tone presented in the first cycle after reset, s_axis_tready %b", cycle, phase,
+               late_s_tready);
+  endtask
+
+  // Directed cases of first_of_burst, each with planned flags besides the model's check of every trailer
+  task automatic test_burst_start();
+    int first, first_sequence, done;
+    longint give_up;
+
+    ready_mode = READY_HIGH;
+
+    // tone_count 0 from reset, without a configuration beat
+    first = packets_received();
+    first_sequence = sequence_next;
+    push_planned_tones(5, 0, 0);
+    present_after_reset("tone_count 0 from reset");
+    drain("tone_count 0 from reset", 200);
+    check_plan("tone_count 0 from reset: first_of_burst on the first tone only", first, first_sequence, 0);
+
+    // tone_count 0, then 1, then 0 again, queued back to back
+    first = packets_received();
+    first_sequence = sequence_next;
+    push_config(2000, 0, 0);
+    push_planned_tones(4, 0, 0);
+    push_config(2500, 1, 0);
+    push_planned_tones(4, 0, 1);
+    push_config(3000, 0, 0);
+    push_planned_tones(3, 0, 0);
+    drain("tone_count 0 and 1", 200);
+    check_plan("tone_count 0 and 1: both flags on every tone under 1, first_of_burst once under 0", first,
+               first_sequence, 0);
+
+    // a configuration beat inside a burst, queued behind its tones and then at an idle block
+    first = packets_received();
+    first_sequence = sequence_next;
+    push_config(3000, 5, 0);
+    push_planned_tones(3, 0, 5);
+    push_config(3500, 4, 0);
+    push_planned_tones(6, 0, 4);
+    drain("configuration inside a burst, queued", 200);
+    push_config(4000, 3, 40);
+    push_planned_tones(4, 0, 3);
+    drain("configuration inside a burst, idle", 200);
+    check_plan("configuration beat inside a burst: first_of_burst on the next tone", first, first_sequence, 0);
+
+    // configuration beats one tone apart, so that the third waits for a free entry
+    first = packets_received();
+    first_sequence = sequence_next;
+    push_config(2000, 2, 0);
+    push_planned_tones(1, 0, 2);
+    push_config(2200, 3, 0);
+    push_planned_tones(1, 0, 3);
+    push_config(2400, 1, 0);
+    push_planned_tones(2, 0, 1);
+    push_config(2600, 0, 0);
+    push_planned_tones(2, 0, 0);
+    drain("configuration beats one tone apart", 200);
+    check_plan("configuration beats one tone apart: first_of_burst after each", first, first_sequence, 0);
+
+    // a run of configuration beats inside a burst, then a run at an idle block; the last one's tone_count rules
+    first = packets_received();
+    first_sequence = sequence_next;
+    push_config(2000, 3, 0);
+    push_planned_tones(2, 0, 3);
+    push_config(1200, 2, 0);
+    push_config(5000, 0, 0);
+    push_config(2600, 4, 0);
+    push_planned_tones(6, 0, 4);
+    drain("run of configuration beats, queued", 200);
+    push_config(1500, 1, 30);
+    push_config(1700, 0, 30);
+    push_config(1900, 2, 30);
+    push_planned_tones(3, 0, 2);
+    drain("run of configuration beats, idle", 200);
+    check_plan("run of configuration beats: first_of_burst on the tone after the last only", first, first_sequence, 0);
+
+    // malformed tones at the first place of a burst, after an end-of-burst tone and after a configuration beat
+    first = packets_received();
+    first_sequence = sequence_next;
+    push_config(3000, 3, 0);
+    push_planned_tones(3, 0, 3);
+    push_malformed(2, 0);
+    plan_tone(1'b0, 1'b1, 1'b1);
+    push_planned_tones(2, 1, 3);
+    push_malformed(4, 0);
+    plan_tone(1'b0, 1'b1, 1'b1);
+    push_planned_tones(2, 1, 3);
+    push_config(2200, 2, 0);
+    push_malformed(5, 0);
+    plan_tone(1'b0, 1'b1, 1'b1);
+    push_malformed(3, 0);
+    plan_tone(1'b1, 1'b1, 1'b0);
+    push_planned_tones(1, 0, 2);
+    drain("malformed tone first", 200);
+    check_plan("malformed tone at a burst's first place: it carries first_of_burst", first, first_sequence, 0);
+
+    // dropped packets before a burst's first tone, after a configuration beat and inside a burst
+    first = packets_received();
+    first_sequence = sequence_next;
+    push_config(2500, 3, 0);
+    push_planned_tones(3, 0, 3);
+    push_malformed(0, 0);
+    push_planned_tones(3, 0, 3);
+    push_malformed(1, 0);
+    push_malformed(0, 0);
+    push_planned_tones(1, 0, 3);
+    push_config(4000, 2, 0);
+    push_malformed(1, 0);
+    push_planned_tones(2, 0, 2);
+    push_planned_tones(1, 0, 2);
+    push_malformed(0, 0);
+    push_planned_tones(1, 1, 2);
+    drain("dropped packet first", 200);
+    check_plan("dropped packet before a burst's first tone: flags unchanged", first, first_sequence, 5);
+
+    // reset in mid-burst with a tone half received, then a tone in the first cycle after reset
+    push_config(1800, 20, 0);
+    /*verilator unroll_disable*/ for (int k = 0; k < 12; k++) push_estimate_slow();
+    done = packets_done;
+    give_up = cycle + 4000;
+    while (!(packets_done > done + 1 && packet_data.size() > 0 && packet_data.size() < 7) && cycle < give_up) step();
+    if (cycle >= give_up) fail("never reached a tone in mid-burst");
+    $display("[cycle %0d] reset in mid-burst after %0d of 20 tones out, input beat %0d", cycle, packets_done - done,
+             packet_data.size());
+    in_queue.delete();
+    apply_reset(2);
+    first = packets_received();
+    push_planned_tones(4, 0, 0);
+    present_after_reset("reset in mid-burst");
+    push_config(2000, 2, 0);
+    push_planned_tones(2, 0, 2);
+    drain("reset in mid-burst", 200);
+    check_plan("reset in mid-burst: first_of_burst on the first tone after reset", first, 0, 0);
+
+    // one-cycle reset at an idle block in mid-burst
+    push_config(2100, 4, 0);
+    push_planned_tones(2, 0, 4);
+    drain("before a one-cycle reset", 200);
+    check_plan("before a one-cycle reset", packets_received() - 2, sequence_next - 2, 0);
+    apply_reset(1);
+    first = packets_received();
+    push_planned_tones(2, 0, 0);
+    present_after_reset("one-cycle reset in mid-burst");
+    drain("one-cycle reset in mid-burst", 200);
+    check_plan("one-cycle reset in mid-burst: first_of_burst on the first tone after reset", first, 0, 0);
+  endtask
+
   task automatic test_layers();
     int h_re[4][4], h_im[4][4];
     int alphas[3] = '{4096, 6000, 8192};
@@ -1596,11 +1759,13 @@
   endfunction
 
   // Trailers from packet first on: sequence numbers count up by one and return to 0 after period - 1, the
-  // end-of-burst flag is on every burst-th packet, and no tone is invalid or follows a drop
+  // end-of-burst flag is on every burst-th packet and first_of_burst on the packet after it (burst 0: neither flag
+  // after the first packet), and no tone is invalid or follows a drop
   task automatic check_long_run(input int first, input int first_sequence, input int period, input int burst,
                                 output int wraps);
     logic [63:0] trailer;
     int expected, got;
+    bit first_of_burst;
     wraps = 0;
     expected = first_sequence;
     /*verilator unroll_disable*/ for (int p = first; p < packets_received(); p++) begin
@@ -1610,10 +1775,15 @@
         fail($sformatf("packet %0d has sequence number %0d, expected %0d", p, got, expected));
         return;
       end
-      if (trailer[8] != ((p - first + 1) % burst == 0)) begin
+      if (trailer[8] != (burst != 0 && (p - first + 1) % burst == 0)) begin
         fail($sformatf("packet %0d (sequence %0d) has end_of_burst %b, burst %0d", p, got, trailer[8], burst));
         return;
       end
+      first_of_burst = (burst != 0) ? (p - first) % burst == 0 : p == first;
+      if (trailer[10] != first_of_burst) begin
+        fail($sformatf("packet %0d (sequence %0d) has first_of_burst %b, burst %0d", p, got, trailer[10], burst));
+        return;
+      end
       if (trailer[9] || trailer[47:32] != 16'h0) begin
         fail($sformatf("packet %0d (sequence %0d) has invalid %b and dropped %0d", p, got, trailer[9],
                        trailer[47:32]));
@@ -1626,18 +1796,20 @@
 
   task automatic soak_summary();
     logic [63:0] trailer;
-    int wraps, bursts, largest;
+    int wraps, bursts, largest, firsts;
     wraps = 0;
     bursts = 0;
     largest = 0;
+    firsts = 0;
     /*verilator unroll_disable*/ for (int p = 0; p < packets_received(); p++) begin
       trailer = received_beats[14 * p + 13];
       if (p > 0 && trailer[31:16] == 16'h0) wraps++;
       bursts += int'(trailer[8]);
+      firsts += int'(trailer[10]);
       if (int'(trailer[47:32]) > largest) largest = int'(trailer[47:32]);
     end
-    $display("SOAK tones %0d wraps %0d bursts %0d dropped %0d largest_dropped %0d", packets_received(), wraps, bursts,
-             sent_dropped, largest);
+    $display("SOAK tones %0d wraps %0d bursts %0d dropped %0d largest_dropped %0d first_of_burst %0d",
+             packets_received(), wraps, bursts, sent_dropped, largest, firsts);
   endtask
 
   task automatic test_soak_burst();
@@ -1663,7 +1835,7 @@
       if (k == SOAK_BURST + 300) push_malformed(2, 0);
       else if (k == tones) push_malformed(3, 0);
       else push_random_estimate(0);
-      plan_tone(k % expect_burst == 0, invalid);
+      plan_tone(k % expect_burst == 0, invalid, (k - 1) % expect_burst == 0);
       soak_wait(256);
     end
     drain("soak bursts");
@@ -1678,17 +1850,18 @@
 
   task automatic test_soak_wrap();
     int expect_burst, period, first, first_sequence, tones, wraps, wrap_packet, in_flight;
+    logic [63:0] trailer;
     longint widest;
 
-    if (!$value$plusargs("soak_expect_burst=%d", expect_burst)) expect_burst = SOAK_BURST;
+    if (!$value$plusargs("soak_expect_burst=%d", expect_burst)) expect_burst = 0;
     if (!$value$plusargs("soak_sequence_period=%d", period)) period = 65536;
     tones = 121 * SOAK_BURST;
     soak_start(SOAK_REPORT, longint'(tones) * FRAME + 20000);
     first = packets_received();
     first_sequence = sequence_next;
 
-    // 121 bursts at full rate; the sequence number wraps in the last one, after its 16th tone
-    push_config(3000, SOAK_BURST, 0);
+    // Send every tone under the configuration of reset (tone_count 0), with no configuration beat. Tone 65,537
+    // takes sequence number 0 again and must not be first of a burst, so the flag cannot come from a 16-bit count.
     /*verilator unroll_disable*/ for (int k = 1; k <= tones; k++) begin
       push_random_estimate(0);
       soak_wait(256);
@@ -1698,8 +1871,27 @@
     if (packets_received() - first != tones)
       fail($sformatf("%0d packets for %0d tones", packets_received() - first, tones));
     if (wraps < 1) fail("the sequence number never wrapped");
-    $display("[cycle %0d] soak wrap: %0d trailers in order, %0d wraps, end_of_burst on every %0dth", cycle,
-             packets_received() - first, wraps, expect_burst);
+    if (expect_burst == 0)
+      $display("[cycle %0d] soak wrap: %0d trailers in order, %0d wraps, no end_of_burst, first_of_burst on the first",
+               cycle, packets_received() - first, wraps);
+    else
+      $display("[cycle %0d] soak wrap: %0d trailers in order, %0d wraps, end_of_burst on every %0dth", cycle,
+               packets_received() - first, wraps, expect_burst);
+
+    // tone 1 and tone 65,537 from reset
+    if (first_sequence == 0 && packets_received() > first + 65536) begin
+      trailer = received_beats[14 * first + 13];
+      if (trailer[10] !== 1'b1) fail($sformatf("tone 1 after reset has first_of_burst %b", trailer[10]));
+      trailer = received_beats[14 * (first + 65536) + 13];
+      if (trailer[31:16] !== 16'h0 || trailer[10] !== 1'b0)
+        fail($sformatf("tone 65537 after reset has sequence number %0d and first_of_burst %b", trailer[31:16],
+                       trailer[10]));
+      $display("[cycle %0d] soak wrap: first_of_burst %b on tone 1 and %b on tone 65537 (sequence number %0d)", cycle,
+               received_beats[14 * first + 13][10], trailer[10], trailer[31:16]);
+    end else begin
+      fail($sformatf("the run did not start at reset or ended before tone 65537 (%0d packets from sequence %0d)",
+                     packets_received() - first, first_sequence));
+    end
 
     // rate and tones in flight at the wrap
     widest = widest_trailer_gap(first);
@@ -1831,6 +2023,7 @@
       "workload":     test_workload();
       "mixed":        test_mixed();
       "bursts":       test_bursts();
+      "burst_start":  test_burst_start();
       "layers":       test_layers();
       "soak_burst":   test_soak_burst();
       "soak_wrap":    test_soak_wrap();
