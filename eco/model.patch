--- a/model/qrd_model_pkg.sv
+++ b/model/qrd_model_pkg.sv
@@ -347,9 +347,31 @@
     return {im[15:0], re[15:0]};
   endfunction
 
+  // Burst count of the tones under the configuration in force
+  typedef struct {
+    int tone_count;
+    int position;
+  } qrd_burst_t;
+
+  // Count anew, at reset (tone_count 0) and at every configuration beat
+  function automatic void qrd_model_new_burst(inout qrd_burst_t burst, input int tone_count);
+    burst.tone_count = tone_count;
+    burst.position = 0;
+  endfunction
+
+  // Flags of the next tone, malformed or not. The position is an int and does not wrap at 16 bits as the sequence
+  // number does, so under tone_count 0 the first tone alone is first of its burst.
+  function automatic void qrd_model_burst_tone(inout qrd_burst_t burst, output bit first_of_burst,
+                                               output bit end_of_burst);
+    first_of_burst = burst.position == 0;
+    burst.position++;
+    end_of_burst = burst.tone_count != 0 && burst.position == burst.tone_count;
+    if (end_of_burst) burst.position = 0;
+  endfunction
+
   // Trailer word, dropped count left zero
   function automatic logic [63:0] qrd_model_trailer(input int order[4], input bit end_of_burst, input bit invalid,
-                                                    input int sequence_number);
+                                                    input bit first_of_burst, input int sequence_number);
     logic [63:0] word;
     word = '0;
     word[1:0] = order[0][1:0];
@@ -358,6 +380,7 @@
     word[7:6] = order[3][1:0];
     word[8] = end_of_burst;
     word[9] = invalid;
+    word[10] = first_of_burst;
     word[31:16] = sequence_number[15:0];
     return word;
   endfunction
@@ -390,7 +413,7 @@
     end
 
     // order field
-    beats[13] = qrd_model_trailer(order, 1'b0, 1'b0, 0);
+    beats[13] = qrd_model_trailer(order, 1'b0, 1'b0, 1'b0, 0);
   endfunction
 
 endpackage
