--- a/model/qrd_model_pkg.sv
+++ b/model/qrd_model_pkg.sv
@@ -353,7 +353,13 @@
     int position;
   } qrd_burst_t;
 
-  // Count anew, at reset (tone_count 0) and at every configuration beat
+  // Release 1.4 keeps a configuration beat only with sqrt_alpha 1 to 32767. Any other sqrt_alpha (zero, or bit 15
+  // set) makes the beat malformed, and it is dropped whole and counted as a dropped packet.
+  function automatic bit qrd_model_config_kept(input logic [15:0] sqrt_alpha);
+    return !sqrt_alpha[15] && sqrt_alpha != 16'd0;
+  endfunction
+
+  // Count anew, at reset (tone_count 0) and at every kept configuration beat
   function automatic void qrd_model_new_burst(inout qrd_burst_t burst, input int tone_count);
     burst.tone_count = tone_count;
     burst.position = 0;
