--- a/tb/tfu_tb.sv
+++ b/tb/tfu_tb.sv
@@ -1535,6 +1535,145 @@
     check_all_registers_idle();
   endtask
 
+  // ROUNDING RUN
+  // A one-row footprint of eight texels straddles the start of texture region 7
+  // at pair 7000_0000. In the two region-6 pairs every channel holds b and
+  // b + 1, so taps of -g and g on a pair add exactly g / 16384 whatever b is.
+  // The region-7 texels are 32767, -32768 or 0 by channel and set the integer
+  // part. The taps sum to 1.0, so the reciprocal is exact and a half is an
+  // exact tie.
+  localparam pair_addr_t ROUNDING_PAIR = 31'h6FFF_FFFE;
+  localparam int ROUNDING_TARGETS = 20;
+  localparam longint ROUNDING_STEP = 4;                // one tap unit in Q.16
+
+  // Targets in halves: small, near 16384 and next to both saturation bounds
+  localparam int ROUNDING_HALVES [ROUNDING_TARGETS] = '{
+    -7, -5, -3, -1, 1, 3, 5, 7,
+    32765, 32767, -32767, -32769,
+    65531, 65533, 65535, 65537, -65533, -65535, -65537, -65539};
+
+  int rounding_hits [LANES][ROUNDING_TARGETS][3];      // one step below, tie, one step above
+
+  // Region-7 taps by base: 32767 and -32768 on R and G, 0 on both, or half each
+  function automatic void rounding_phase(int phase, int base, int offset);
+    int first;
+    int second;
+
+    first = offset / 2;
+    second = offset - first;
+    for (int tap = 0; tap < 16; tap++) begin
+      model.set_tap(0, phase, tap, 0);
+      model.set_tap(1, phase, tap, (tap == 0) ? 16384 : 0);
+    end
+    model.set_tap(0, phase, 0, -first);
+    model.set_tap(0, phase, 1, first);
+    model.set_tap(0, phase, 2, -second);
+    model.set_tap(0, phase, 3, second);
+    case (base)
+      0: model.set_tap(0, phase, 4, 16384);
+      1: model.set_tap(0, phase, 5, 16384);
+      default: begin
+        model.set_tap(0, phase, 4, 8192);
+        model.set_tap(0, phase, 5, 8192);
+      end
+    endcase
+  endfunction
+
+  // One phase a case, each offset in halves with one step either side
+  function automatic int rounding_table();
+    int phase;
+
+    phase = 0;
+    for (int half = -7; half <= 7; half += 2) begin
+      for (int step = -1; step <= 1; step++) rounding_phase(phase++, 1, 8192 * half + step);
+    end
+    for (int half = -5; half <= 3; half += 2) begin
+      for (int step = -1; step <= 1; step++) rounding_phase(phase++, 0, 8192 * half + step);
+    end
+    foreach (ROUNDING_HALVES[index]) begin
+      if (ROUNDING_HALVES[index] inside {32765, 32767, -32767, -32769}) begin
+        for (int step = -1; step <= 1; step++) begin
+          rounding_phase(phase++, 2, 8192 * (ROUNDING_HALVES[index] - ((ROUNDING_HALVES[index] > 0) ? 32767 : -32768))
+                         + step);
+        end
+      end
+    end
+    return phase;
+  endfunction
+
+  function automatic void count_rounding(int lane, result_t result);
+    longint target;
+
+    for (int channel = 0; channel < 4; channel++) begin
+      foreach (ROUNDING_HALVES[index]) begin
+        target = longint'(ROUNDING_HALVES[index]) * 32768;
+        for (int step = -1; step <= 1; step++) begin
+          if (result.normalized[channel] == target + step * ROUNDING_STEP) rounding_hits[lane][index][step + 1]++;
+        end
+      end
+    end
+  endfunction
+
+  // The case counts once its result has been checked in the lane it was meant for
+  task automatic rounding_case(int phase, int lane);
+    request_t request;
+    result_t result;
+    int errors_before;
+
+    request = stim.polyphase(8, 1, phase, 0, 0, 0, 0);
+    result = model.expect_result(request);
+    errors_before = errors;
+    send(request);
+    wait_idle();
+    if (u_cache.lane_of_pair[ROUNDING_PAIR] != lane) begin
+      fail($sformatf("rounding case %0d went to lane %0d, not lane %0d", phase, u_cache.lane_of_pair[ROUNDING_PAIR],
+                     lane));
+    end else if (errors == errors_before) begin
+      count_rounding(lane, result);
+    end
+  endtask
+
+  task automatic run_rounding();
+    int phases;
+    int missing;
+
+    configure(0);
+    model.tex_base[0] = ROUNDING_PAIR;
+    register_write(REG_TEX_BASE0, {1'b0, model.tex_base[0]});
+    for (int word = 0; word < 256; word++) model.weight_table[word] = '0;
+    phases = rounding_table();
+    load_table();
+
+    // Lane 0 takes a case sent alone. Lanes below the one under test are kept
+    // walking 16 x 16 fillers from texture 1.
+    for (int lane = 0; lane < LANES; lane++) begin
+      for (int phase = 0; phase < phases; phase++) begin
+        for (int filler = 0; filler < lane; filler++) begin
+          send(stim.polyphase(16, 16, 0, 0, 8 * filler, 40, 1));
+        end
+        rounding_case(phase, lane);
+      end
+    end
+
+    missing = 0;
+    foreach (ROUNDING_HALVES[index]) begin
+      for (int step = 0; step < 3; step++) begin
+        for (int lane = 0; lane < LANES; lane++) begin
+          if (rounding_hits[lane][index][step] == 0) missing++;
+        end
+      end
+      $display("rounding: %0.1f by lane %0d %0d %0d %0d below, %0d %0d %0d %0d ties, %0d %0d %0d %0d above",
+               real'(ROUNDING_HALVES[index]) / 2.0, rounding_hits[0][index][0], rounding_hits[1][index][0],
+               rounding_hits[2][index][0], rounding_hits[3][index][0], rounding_hits[0][index][1],
+               rounding_hits[1][index][1], rounding_hits[2][index][1], rounding_hits[3][index][1],
+               rounding_hits[0][index][2], rounding_hits[1][index][2], rounding_hits[2][index][2],
+               rounding_hits[3][index][2]);
+    end
+    $display("rounding: %0d cases a lane, %0d classes of %0d not reached", phases, missing,
+             3 * LANES * ROUNDING_TARGETS);
+    if (missing != 0) fail($sformatf("%0d rounding classes not reached", missing));
+  endtask
+
   // END OF RUN
   task automatic finish_run();
     wait_idle();
@@ -1584,7 +1723,7 @@
     u_cache.set_timing(cache_latency, cache_latency, 0, 100, 100);
     lane_enable = (test_name == "reset_core");
     if (!(test_name inside {"workload", "latency", "throughput", "unaligned", "random", "weights", "corner",
-                             "reset_core", "reset_cfg", "reset_both"})) begin
+                             "reset_core", "reset_cfg", "reset_both", "corner_rounding"})) begin
       fail($sformatf("unknown test %s", test_name));
       finish_bench();
     end
@@ -1675,5 +1814,16 @@
       finish_run();
     end
   end
+
+  // The sign-off bench takes at most twelve runs, so the rounding classes
+  // follow the corner run in one run.
+  initial begin
+    wait (started);
+    if (test_name == "corner_rounding") begin
+      run_corner();
+      run_rounding();
+      finish_run();
+    end
+  end
 
 endmodule
