--- a/rtl/top/tfu_credit_check.sv
+++ b/rtl/top/tfu_credit_check.sv
@@ -1,4 +1,4 @@
-// FIFO credit check of one walker step.
+// FIFO credit check of one walker step, which holds a lane below four free credits.
 module tfu_credit_check (
   input  logic [6:0] free_credits,
   input  logic [2:0] step_pairs,                      // 1 to 4
@@ -6,7 +6,10 @@
   output logic [2:0] pairs                            // issued pairs, trimmed to the credits
 );
 
-  assign issue = free_credits != 7'd0;
+  assign issue = free_credits >= 7'd4;
+
+  // A step is never more than four pairs, so the trim no longer acts on an
+  // issued step. It is kept so that the change touches the issue output alone.
   assign pairs = (free_credits < 7'(step_pairs)) ? free_credits[2:0] : step_pairs;
 
 endmodule
