--- /dev/null
+++ b/tb/tfu_credit_monitor.sv
@@ -0,0 +1,112 @@
+// Lane FIFO credit check at the cache ports.
+module tfu_credit_monitor
+  import tfu_pkg::*;
+(
+  input  logic                         clk,
+  input  logic                         rst_n,
+  input  logic [PORTS-1:0]             creq_valid,
+  input  logic [PORTS-1:0]             creq_ready,
+  input  logic [PORTS-1:0][CTAG_W-1:0] creq_tag,
+  input  logic [PORTS-1:0]             cret_valid,
+  input  logic [PORTS-1:0]             cret_ready,
+  input  logic [PORTS-1:0][CTAG_W-1:0] cret_tag
+);
+
+  localparam int STEP_CREDITS = 4;                    // free credits a step needs
+  localparam int NEAR_CREDITS = 8;
+
+  // STATE
+  // A lane's credits come back no earlier than its returns are taken, so the
+  // pairs requested minus the pairs returned bound from below what the walker
+  // still counts as in use. A step is seen at the ports one cycle after its
+  // grant, all pairs in the same cycle, unless a request port stalls.
+  longint cycle = 0;
+  longint requested [LANES];
+  longint returned [LANES];
+  int most_in_use [LANES];
+  longint steps_checked [LANES];
+  longint steps_near [LANES];                         // checked with fewer than NEAR_CREDITS free
+  longint steps_unchecked = 0;
+  int stall_age = 0;                                  // cycles since a request port stalled
+  int errors = 0;
+  string first_error = "";
+
+  function automatic void fail(string message);
+    errors++;
+    if (first_error == "") first_error = message;
+    $display("BENCH FAIL: credits: cycle %0d: %s", cycle, message);
+    $error("credits: %s", message);
+  endfunction
+
+  function automatic int in_use(int lane);
+    return int'(requested[lane] - returned[lane]);
+  endfunction
+
+  function automatic void clear();
+    for (int lane = 0; lane < LANES; lane++) begin
+      requested[lane] = 0;
+      returned[lane] = 0;
+      most_in_use[lane] = 0;
+    end
+    stall_age = 0;
+  endfunction
+
+  initial begin
+    clear();
+    for (int lane = 0; lane < LANES; lane++) begin
+      steps_checked[lane] = 0;
+      steps_near[lane] = 0;
+    end
+  end
+
+  always @(posedge clk) begin
+    int pairs [LANES];
+    int free;
+
+    cycle++;
+    if (rst_n !== 1'b1) begin
+      clear();
+    end else begin
+      // Steps
+      for (int lane = 0; lane < LANES; lane++) pairs[lane] = 0;
+      for (int port = 0; port < PORTS; port++) begin
+        if (creq_valid[port] === 1'b1 && creq_ready[port] === 1'b1 && creq_tag[port][8] === 1'b0) begin
+          pairs[creq_tag[port][7:6]]++;
+        end
+      end
+      for (int lane = 0; lane < LANES; lane++) begin
+        if (pairs[lane] != 0) begin
+          free = FIFO_CREDITS - in_use(lane);
+          if (free - pairs[lane] < 0) begin
+            fail($sformatf("lane %0d sent %0d pairs with at most %0d FIFO slots free", lane, pairs[lane], free));
+          end
+          if (stall_age > 3) begin
+            steps_checked[lane]++;
+            if (free < NEAR_CREDITS) steps_near[lane]++;
+            if (free < STEP_CREDITS) begin
+              fail($sformatf("lane %0d given a step (%0d pairs) with at most %0d free credits (%0d pairs in use)",
+                             lane, pairs[lane], free, in_use(lane)));
+            end
+          end else begin
+            steps_unchecked++;
+          end
+          requested[lane] += longint'(pairs[lane]);
+          if (in_use(lane) > most_in_use[lane]) most_in_use[lane] = in_use(lane);
+        end
+      end
+
+      // Returns and stalls
+      for (int port = 0; port < PORTS; port++) begin
+        if (cret_valid[port] === 1'b1 && cret_ready[port] === 1'b1 && cret_tag[port][8] === 1'b0) begin
+          returned[cret_tag[port][7:6]]++;
+        end
+      end
+      if ((creq_valid & ~creq_ready) != '0) begin
+        stall_age = 0;
+      end else if (stall_age < 1000) begin
+        stall_age++;
+      end
+    end
+  end
+
+endmodule
--- a/tb/tfu_tb.sv
+++ b/tb/tfu_tb.sv
@@ -142,6 +142,18 @@
   tfu_stream_check u_check_sres (.clk(clk), .rst_n(rst_n), .check_enable(check_enable), .stream(3'd4),
     .valid(sres_valid), .ready(sres_ready), .data({sres_tag, sres_data}));
 
+  // FIFO CREDITS
+  tfu_credit_monitor u_credits (
+    .clk(clk),
+    .rst_n(rst_n),
+    .creq_valid(creq_valid),
+    .creq_ready(creq_ready),
+    .creq_tag(creq_tag),
+    .cret_valid(cret_valid),
+    .cret_ready(cret_ready),
+    .cret_tag(cret_tag)
+  );
+
   // BENCH STATE
   tfu_model model;
   tfu_stimulus stim;
@@ -767,8 +779,8 @@
     end
 
     // FIFO credits used up behind a late first pair. The lane frees no slot while
-    // the pair of its oldest slot is missing, so the walker must stop with exactly
-    // the 64 credits in use, its last step trimmed from four pairs to two. Lanes
+    // the pair of its oldest slot is missing, so the walker must stop with 62
+    // credits in use, since the next step of four would find only two free. Lanes
     // below the one under test walk 16 x 16 samples meanwhile.
     for (int lane = 0; lane < LANES; lane++) begin
       longint requests_before;
@@ -784,9 +796,9 @@
       repeat (30) @(posedge clk);
       send(stim.polyphase(16, 16, 2, 2, 0, 8, 0));
       repeat (300) @(posedge clk);
-      if (u_cache.lane_requests[lane] - requests_before != FIFO_CREDITS) begin
+      if (u_cache.lane_requests[lane] - requests_before != FIFO_CREDITS - 2) begin
         fail($sformatf("%0d pairs requested for lane %0d behind a missing pair, not %0d",
-                       u_cache.lane_requests[lane] - requests_before, lane, FIFO_CREDITS));
+                       u_cache.lane_requests[lane] - requests_before, lane, FIFO_CREDITS - 2));
       end
     end
 
@@ -1686,7 +1698,7 @@
 
     repeat (10) @(posedge clk);
     total = errors + u_cache.errors + u_host.errors + u_check_creq0.errors + u_check_creq1.errors
-            + u_check_creq2.errors + u_check_creq3.errors + u_check_sres.errors;
+            + u_check_creq2.errors + u_check_creq3.errors + u_check_sres.errors + u_credits.errors;
     if (total == 0 && u_cache.outstanding() != 0) begin
       fail($sformatf("%0d cache requests expected but never made", u_cache.outstanding()));
       total++;
@@ -1701,6 +1713,7 @@
       reason = first_error;
       if (reason == "") reason = u_cache.first_error;
       if (reason == "") reason = u_host.first_error;
+      if (reason == "") reason = u_credits.first_error;
       if (reason == "") reason = "output stability";
       $display("BENCH FAIL: %0d errors, first: %s", total, reason);
     end
@@ -1751,6 +1764,8 @@
     wait (started);
     if (test_name == "throughput") begin
       run_throughput();
+      wait_idle();
+      run_credits();
       finish_run();
     end
   end
@@ -1826,4 +1841,124 @@
     end
   end
 
+  // CREDITS CASE
+  // Returns are held back or come late, so that lanes run out of FIFO credits
+  // while the walker goes on with the others. The credit monitor checks every
+  // step at the ports, in every run. The sign-off bench takes at most twelve
+  // runs, so the case follows the throughput case in both throughput runs.
+  // It starts from a reset with the run's first seeds and a cache latency of
+  // its own, because how often a lane nears its last credits depends on both,
+  // and at 10 cycles returns come back too soon for some lanes.
+  localparam int CREDITS_LATENCY = 25;
+
+  function automatic string credits_in_use();
+    string text;
+
+    text = "";
+    for (int lane = 0; lane < LANES; lane++) text = {text, $sformatf(" %0d", u_credits.in_use(lane))};
+    return text;
+  endfunction
+
+  function automatic longint requested_elsewhere(int lane);
+    longint count;
+
+    count = 0;
+    for (int other = 0; other < LANES; other++) begin
+      if (other != lane) count += u_credits.requested[other];
+    end
+    return count;
+  endfunction
+
+  task automatic run_credits();
+    longint others_before;
+
+    // rst_n falls at a falling clock edge, away from the rising ones, as in
+    // the other reset cases, so that no register samples it in the time
+    // step in which the bench changes it.
+    @(negedge clk);
+    core_reset(16.0 * period_ns);
+    wait_ports_open();
+    stim = new(model, 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9));
+    u_cache.attach(model, 32'h7F4A_7C15 ^ (32'(seed) * 32'h85EB_CA6B));
+    u_cache.set_timing(CREDITS_LATENCY, CREDITS_LATENCY, 0, 100, 100);
+    configure(0);
+    model.table_smooth();
+    load_table();
+
+    // All lanes held. Two samples of three pairs a row fill each lane, and
+    // each lane must stop after 21 steps of three pairs, the last taken with
+    // four credits free and the next refused with one.
+    u_cache.held_lanes = '1;
+    for (int index = 0; index < 2 * LANES; index++) begin
+      send(stim.polyphase(6, 16, 4 * index, 7, 2 * index, index, index % 4));
+    end
+    repeat (600) @(posedge clk);
+    $display("credits: all lanes held, pairs in use%s", credits_in_use());
+    for (int lane = 0; lane < LANES; lane++) begin
+      if (u_credits.in_use(lane) != FIFO_CREDITS - 1) begin
+        fail($sformatf("lane %0d stopped with %0d pairs in use, not %0d", lane, u_credits.in_use(lane),
+                       FIFO_CREDITS - 1));
+      end
+    end
+    u_cache.held_lanes = '0;
+    wait_idle();
+
+    // One lane held for hundreds of cycles while the others go on
+    for (int lane = 0; lane < LANES; lane++) begin
+      u_cache.held_lanes = '0;
+      u_cache.held_lanes[lane] = 1'b1;
+      others_before = requested_elsewhere(lane);
+      for (int index = 0; index < 12; index++) begin
+        send(stim.polyphase(stim.random_range(3, 16), stim.random_range(4, 16), stim.random_range(0, 63),
+                            stim.random_range(0, 63), stim.random_range(-20, 20), stim.random_range(-9, 9),
+                            stim.random_range(0, 3)));
+      end
+      repeat (500) @(posedge clk);
+      $display("credits: lane %0d held, pairs in use%s", lane, credits_in_use());
+      if (requested_elsewhere(lane) == others_before) begin
+        fail($sformatf("no pairs requested for other lanes while lane %0d was held", lane));
+      end
+      u_cache.held_lanes = '0;
+      wait_idle();
+    end
+
+    // Credits a few at a time. Every lane is filled with its returns held, then
+    // the returns go out for one cycle in every 16, at most one pair a port.
+    u_cache.held_lanes = '1;
+    for (int index = 0; index < 3 * LANES; index++) begin
+      send(stim.polyphase(stim.random_range(3, 16), stim.random_range(8, 16), stim.random_range(0, 63),
+                          stim.random_range(0, 63), stim.random_range(-20, 20), stim.random_range(-9, 9),
+                          stim.random_range(0, 3)));
+    end
+    repeat (300) @(posedge clk);
+    for (int release_index = 0; release_index < 100; release_index++) begin
+      u_cache.held_lanes = '0;
+      @(posedge clk);
+      u_cache.held_lanes = '1;
+      repeat (15) @(posedge clk);
+    end
+    u_cache.held_lanes = '0;
+    wait_idle();
+
+    // Late pairs. Returns come back 20 to 400 cycles after their requests, in
+    // order on each port, so credits return a few at a time.
+    u_cache.set_timing(20, 400, 0, 100, 100);
+    for (int index = 0; index < 32; index++) begin
+      send(stim.polyphase(stim.random_range(3, 16), stim.random_range(1, 16), stim.random_range(0, 63),
+                          stim.random_range(0, 63), stim.random_range(-20, 20), stim.random_range(-9, 9),
+                          stim.random_range(0, 3)));
+    end
+    wait_idle();
+    u_cache.set_timing(cache_latency, cache_latency, 0, 100, 100);
+
+    for (int lane = 0; lane < LANES; lane++) begin
+      $display("credits: lane %0d: %0d steps checked, %0d with fewer than %0d credits free, at most %0d pairs in use",
+               lane, u_credits.steps_checked[lane], u_credits.steps_near[lane], u_credits.NEAR_CREDITS,
+               u_credits.most_in_use[lane]);
+      if (u_credits.steps_near[lane] < 10) fail($sformatf("lane %0d took only %0d steps near the credit limit",
+                                                          lane, u_credits.steps_near[lane]));
+    end
+    if (u_credits.steps_unchecked != 0) fail($sformatf("%0d steps not checked", u_credits.steps_unchecked));
+  endtask
+
 endmodule
--- a/tools/sim.mk
+++ b/tools/sim.mk
@@ -7,11 +7,11 @@
 
 SIM_RTL = rtl/tfu_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard macros/*.sv)) \
   $(sort $(wildcard rtl/lane/*.sv)) $(sort $(wildcard rtl/top/*.sv)) rtl/ordesa_tfu.sv
-SIM_BENCH = model/tfu_model_pkg.sv tb/tfu_stimulus.sv tb/tfu_cache.sv tb/tfu_host.sv tb/tfu_stream_check.sv tb/tfu_tb.sv
+SIM_BENCH = model/tfu_model_pkg.sv tb/tfu_stimulus.sv tb/tfu_cache.sv tb/tfu_host.sv tb/tfu_stream_check.sv tb/tfu_credit_monitor.sv tb/tfu_tb.sv
 SIM_CELLS = tb/cells/ICGx1_ASAP7_75t_R.sv
 SIM_FILES = $(SIM_RTL) $(SIM_CELLS) $(SIM_BENCH)
 
-SIM_RUNS = workload latency throughput_10 throughput_40 unaligned random_1 random_2 weights corner \
+SIM_RUNS = workload latency throughput_10 throughput_40 unaligned random_1 random_2 weights corner_rounding \
   reset_core reset_cfg reset_both
 SIM_PERIOD = +period_ns=0.943
 
