--- a/model/tfu_model_pkg.sv
+++ b/model/tfu_model_pkg.sv
@@ -34,6 +34,7 @@
     bit                 saturate_positive;
     bit                 saturate_negative;
     bit                 weight_over_two;
+    longint             normalized [4];
   } result_t;
 
   function automatic request_t make_request(
@@ -172,14 +173,15 @@
     return normalized;
   endfunction
 
-  // Round half away from zero from Q20.16 to 16 bits, then saturate
+  // Round to nearest from Q20.16 to 16 bits with ties to even, then saturate
   function automatic logic [15:0] round_channel(longint normalized);
     longint rounded;
+    longint remainder;
 
-    if (normalized >= 0) begin
-      rounded = (normalized + 64'sd32768) >>> 16;
-    end else begin
-      rounded = (normalized + 64'sd32767) >>> 16;
+    rounded = normalized >>> 16;
+    remainder = normalized - (rounded <<< 16);
+    if (remainder > 64'sd32768 || (remainder == 64'sd32768 && rounded[0])) begin
+      rounded = rounded + 1;
     end
     if (rounded > 32767) begin
       rounded = 32767;
@@ -502,6 +504,7 @@
       end
       for (int channel = 0; channel < 4; channel++) begin
         normalized = normalize(accumulator[channel], weight_sum);
+        result.normalized[channel] = normalized;
         rounded = round_channel(normalized);
         result.data[16 * channel +: 16] = rounded;
         if (normalized[15:0] == 16'h8000) begin
