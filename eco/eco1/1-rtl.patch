--- a/rtl/lane/tfu_round.sv
+++ b/rtl/lane/tfu_round.sv
@@ -1,4 +1,4 @@
-// Rounding of Q20.16 channels to 16-bit integers, half away from zero, with saturation.
+// Rounding of Q20.16 channels to 16-bit integers, ties to even, with saturation.
 module tfu_round
   import tfu_pkg::*;
 (
@@ -22,8 +22,8 @@
       guard = norm[index][NORM_FRAC-1];
       sticky = |norm[index][NORM_FRAC-2:0];
 
-      // A tie rounds up only for a positive value, half away from zero
-      round_up = guard && (sticky || !norm[index][NORM_W-1]);
+      // A tie rounds up only from an odd whole part, to the even integer
+      round_up = guard && (sticky || whole[0]);
 
       rounded = (WHOLE_W + 1)'(whole) + (WHOLE_W + 1)'(round_up);
       if (rounded > OUT_MAX) begin
