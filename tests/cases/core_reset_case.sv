// Directed case: a reset of the core alone while a later result waits in the reorder buffer.
module core_reset_case;
  import tfu_pkg::*;
  import tfu_model_pkg::*;
  import tfu_stimulus_pkg::*;

  localparam real CFG_PERIOD_NS = 10.0;
  localparam int RESET_CYCLES = 16;                  // the specification's minimum
  localparam int LATENCY_LIMIT = 26;
  localparam int HELD_CYCLES = 4000;                 // longer than the whole case
  localparam int OLD_TAGS = 8'h80;                   // every tag from this one up was sent before the reset

  // CLOCKS AND RESETS
  real period_ns = 0.943;
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic check_enable = 1'b0;

  // PORTS
  logic sreq_valid = 1'b0;
  wire sreq_ready;
  logic [REQ_W-1:0] sreq_data = '0;
  wire sres_valid;
  logic sres_ready = 1'b1;
  wire [RES_W-1:0] sres_data;
  wire [RTAG_W-1:0] sres_tag;
  wire [PORTS-1:0] creq_valid;
  wire [PORTS-1:0] creq_ready;
  wire [PORTS-1:0][ADDR_W-1:0] creq_addr;
  wire [PORTS-1:0][CTAG_W-1:0] creq_tag;
  wire [PORTS-1:0] cret_valid;
  wire [PORTS-1:0] cret_ready;
  wire [PORTS-1:0][CDATA_W-1:0] cret_data;
  wire [PORTS-1:0][CTAG_W-1:0] cret_tag;
  wire cfg_req;
  wire cfg_we;
  wire [15:0] cfg_addr;
  wire [31:0] cfg_wdata;
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire [SCAN_CHAINS-1:0] scan_out;

  ordesa_tfu dut (
    .clk(clk), .rst_n(rst_n), .cfg_clk(cfg_clk), .cfg_rst_n(cfg_rst_n),
    .sreq_valid(sreq_valid), .sreq_ready(sreq_ready), .sreq_data(sreq_data),
    .sres_valid(sres_valid), .sres_ready(sres_ready), .sres_data(sres_data), .sres_tag(sres_tag),
    .creq0_valid(creq_valid[0]), .creq0_ready(creq_ready[0]), .creq0_addr(creq_addr[0]), .creq0_tag(creq_tag[0]),
    .creq1_valid(creq_valid[1]), .creq1_ready(creq_ready[1]), .creq1_addr(creq_addr[1]), .creq1_tag(creq_tag[1]),
    .creq2_valid(creq_valid[2]), .creq2_ready(creq_ready[2]), .creq2_addr(creq_addr[2]), .creq2_tag(creq_tag[2]),
    .creq3_valid(creq_valid[3]), .creq3_ready(creq_ready[3]), .creq3_addr(creq_addr[3]), .creq3_tag(creq_tag[3]),
    .cret0_valid(cret_valid[0]), .cret0_ready(cret_ready[0]), .cret0_data(cret_data[0]), .cret0_tag(cret_tag[0]),
    .cret1_valid(cret_valid[1]), .cret1_ready(cret_ready[1]), .cret1_data(cret_data[1]), .cret1_tag(cret_tag[1]),
    .cret2_valid(cret_valid[2]), .cret2_ready(cret_ready[2]), .cret2_data(cret_data[2]), .cret2_tag(cret_tag[2]),
    .cret3_valid(cret_valid[3]), .cret3_ready(cret_ready[3]), .cret3_data(cret_data[3]), .cret3_tag(cret_tag[3]),
    .cfg_req(cfg_req), .cfg_we(cfg_we), .cfg_addr(cfg_addr), .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack), .cfg_rdata(cfg_rdata),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  // BENCH MODULES
  tfu_cache u_cache (
    .clk(clk), .rst_n(rst_n), .check_enable(check_enable),
    .creq_valid(creq_valid), .creq_ready(creq_ready), .creq_addr(creq_addr), .creq_tag(creq_tag),
    .cret_valid(cret_valid), .cret_ready(cret_ready), .cret_data(cret_data), .cret_tag(cret_tag)
  );

  tfu_host u_host (
    .cfg_clk(cfg_clk), .cfg_rst_n(cfg_rst_n), .check_enable(check_enable),
    .cfg_req(cfg_req), .cfg_we(cfg_we), .cfg_addr(cfg_addr), .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack), .cfg_rdata(cfg_rdata)
  );

  tfu_stream_check u_check_sres (.clk(clk), .rst_n(rst_n), .check_enable(check_enable), .stream(3'd4),
    .valid(sres_valid), .ready(sres_ready), .data({sres_tag, sres_data}));

  for (genvar port = 0; port < PORTS; port++) begin : g_check
    tfu_stream_check u_check_creq (.clk(clk), .rst_n(rst_n), .check_enable(check_enable), .stream(3'(port)),
      .valid(creq_valid[port]), .ready(creq_ready[port]), .data({32'd0, creq_addr[port], creq_tag[port]}));
  end

  // STATE
  tfu_model model;
  tfu_stimulus stim;
  longint cycle = 0;
  int errors = 0;
  string first_error = "";
  request_t send_queue [$];
  result_t expected [$];
  longint accepted = 0;
  longint accepted_before = 0;                       // requests accepted before the reset
  logic [31:0] result_count = '0;
  bit error_flag = 0;
  bit after_reset = 0;
  int reset_edges = 0;

  function automatic void fail(string message);
    errors++;
    if (first_error == "") first_error = message;
    $display("CORE RESET FAIL: cycle %0d: %s", cycle, message);
  endfunction

  // CLOCKS
  initial begin
    int period_ps;

    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0 + 0.5);
    forever begin
      #(real'(period_ps - period_ps / 2) / 1000.0);
      clk = 1'b1;
      #(real'(period_ps / 2) / 1000.0);
      clk = 1'b0;
    end
  end

  initial begin
    #2.3;
    forever #(CFG_PERIOD_NS / 2.0) cfg_clk = ~cfg_clk;
  end

  // SHADER CORE
  function automatic void accept_request(request_t request);
    result_t result;
    fields_t fields;
    pair_addr_t addrs [$];

    fields = decode(request);
    result = model.expect_result(request);
    if (fields.mode == MODE_WEIGHT_LOAD) begin
      model.load_weights();
      u_cache.expect_weight_load(model.weight_base);
    end else if (fields.mode != MODE_RESERVED) begin
      model.footprint(request, addrs);
      u_cache.expect_texels(addrs);
    end
    expected.push_back(result);
    accepted++;
  endfunction

  function automatic void check_result();
    result_t result;

    if (after_reset && int'(sres_tag) >= OLD_TAGS) begin
      fail($sformatf("result under tag %h, which was in flight before the reset (data %h)", sres_tag, sres_data));
    end
    if (expected.size() == 0) begin
      fail($sformatf("result with tag %h and no request outstanding", sres_tag));
      return;
    end
    result = expected.pop_front();
    if (sres_tag !== result.tag || sres_data !== result.data) begin
      fail($sformatf("result %0d: tag %h data %h, expected tag %h data %h", result_count, sres_tag, sres_data,
                     result.tag, result.data));
    end
    if (result.error) error_flag = 1;
    result_count++;
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (rst_n !== 1'b1) begin
      reset_edges++;
      sreq_valid <= 1'b0;
      // No result is ready when the case resets the core, so none may leave even
      // at the two edges at which a transfer could still complete.
      if (check_enable && sres_valid === 1'b1 && sres_ready) begin
        fail($sformatf("result with tag %h at edge %0d of the reset", sres_tag, reset_edges));
      end
      if (reset_edges >= 3 && check_enable
          && (sreq_ready !== 1'b0 || sres_valid !== 1'b0 || creq_valid !== '0 || cret_ready !== '0)) begin
        fail($sformatf("edge %0d of rst_n: sreq_ready %b sres_valid %b creq_valid %b cret_ready %b", reset_edges,
                       sreq_ready, sres_valid, creq_valid, cret_ready));
      end
    end else begin
      reset_edges = 0;
      if (check_enable && $isunknown({sreq_ready, sres_valid})) begin
        fail($sformatf("sreq_ready %b or sres_valid %b unknown", sreq_ready, sres_valid));
      end
      if (sreq_valid && sreq_ready === 1'b1) accept_request(send_queue.pop_front());
      if (sres_valid === 1'b1 && sres_ready) check_result();
      if (!sreq_valid || sreq_ready === 1'b1) begin
        sreq_valid <= send_queue.size() > 0;
        if (send_queue.size() > 0) sreq_data <= send_queue[0];
      end
    end
  end

  // REQUESTS
  task automatic wait_idle(int limit);
    int waited = 0;

    while ((send_queue.size() > 0 || sreq_valid || expected.size() > 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) fail($sformatf("%0d results outstanding after %0d cycles", expected.size(), limit));
    repeat (4) @(posedge clk);
  endtask

  task automatic wait_ports_open();
    int waited = 0;

    while ((sreq_ready !== 1'b1 || cret_ready !== '1) && waited < 40) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 40) fail("ports still closed 40 cycles after the reset");
    @(posedge clk);
  endtask

  function automatic int lane_of(request_t request);
    pair_addr_t addrs [$];

    model.footprint(request, addrs);
    if (!u_cache.lane_of_pair.exists(addrs[0])) return -1;
    return u_cache.lane_of_pair[addrs[0]];
  endfunction

  // FIFO slot of the texel pair that the cache holds back for lane 0
  function automatic int held_pair_slot();
    for (int port = 0; port < PORTS; port++) begin
      foreach (u_cache.pending[port][index]) begin
        if (!u_cache.pending[port][index].tag[8] && u_cache.pending[port][index].tag[7:6] == 2'd0
            && u_cache.pending[port][index].due > u_cache.cycle + 1000) begin
          return int'(u_cache.pending[port][index].tag[5:0]);
        end
      end
    end
    return -1;
  endfunction

  // REGISTER PORT
  task automatic register_write(logic [15:0] addr, logic [31:0] data);
    logic [31:0] unused;
    bit completed;

    u_host.access(1'b1, addr, data, unused, completed);
    if (!completed) fail($sformatf("write to %h cut off", addr));
    model.write_register(addr, data);
  endtask

  task automatic register_check(logic [15:0] addr, logic [31:0] value, string name);
    logic [31:0] data;
    bit completed;

    u_host.access(1'b0, addr, 32'd0, data, completed);
    if (!completed) fail($sformatf("read of %s cut off", name));
    else if (data !== value) fail($sformatf("%s reads %h, expected %h", name, data, value));
  endtask

  // Every register against the model, read while the block is idle
  task automatic check_registers(string when);
    register_check(REG_ID, ID_VALUE, "ID");
    register_check(REG_STATUS, {30'd0, 1'b1, error_flag}, "STATUS");
    register_check(REG_WEIGHT_BASE, {1'b0, model.weight_base}, "WEIGHT_BASE");
    for (int tex = 0; tex < 4; tex++) begin
      register_check(REG_TEX_BASE0 + 16'(8 * tex), {1'b0, model.tex_base[tex]}, $sformatf("TEX_BASE%0d", tex));
      register_check(REG_TEX_BASE0 + 16'(8 * tex + 4), {16'd0, model.tex_pitch[tex]}, $sformatf("TEX_PITCH%0d", tex));
    end
    register_check(REG_RESULT_COUNT, result_count, "RESULT_COUNT");
    $display("core_reset: %s: WEIGHT_BASE %h TEX_BASE0 %h TEX_PITCH0 %h RESULT_COUNT %0d checked", when,
             model.weight_base, model.tex_base[0], model.tex_pitch[0], result_count);
  endtask

  task automatic configure(logic [30:0] texture_base, logic [15:0] pitch);
    model.weight_base = model.table_base;
    register_write(REG_WEIGHT_BASE, {1'b0, model.weight_base});
    for (int tex = 0; tex < 4; tex++) begin
      register_write(REG_TEX_BASE0 + 16'(8 * tex), {1'b0, texture_base + 31'(tex * 31'h0040_0103)});
      register_write(REG_TEX_BASE0 + 16'(8 * tex + 4), {16'd0, pitch + 16'(tex * 11)});
    end
  endtask

  // RUN
  initial begin
    request_t held;
    request_t finished [2];
    longint quiet_from;
    longint lane_base;
    int held_slot;
    int late_slot;
    int waited;

    model = new();
    stim = new(model, 32'h0C0E_5E7D);
    u_cache.attach(model, 32'h1D0C_A5E5);

    // Both resets from time zero
    repeat (20) @(posedge clk);
    cfg_rst_n = 1'b1;
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    wait_ports_open();
    repeat (2) @(posedge cfg_clk);
    check_enable = 1'b1;

    // WRITTEN CONFIGURATION
    // Tags from OLD_TAGS up belong to requests before the reset
    stim.next_tag = 8'(OLD_TAGS - 1);
    configure(31'h0123_4560, 16'd77);
    model.table_smooth();
    send_queue.push_back(stim.weight_load());
    send_queue.push_back(stim.box(4, 2, 3, 1, 0, 8'd255, 8'd128, 8'd200, 8'd255));
    send_queue.push_back(stim.reserved());
    send_queue.push_back(stim.polyphase(3, 3, 5, 9, 2, 2, 1));
    wait_idle(3000);
    check_registers("before the reset");

    // OUT OF ORDER
    // The held sample's first pair comes back late, so its lane holds the rest in
    // its FIFO; the two samples behind it finish in other lanes and wait in the
    // reorder buffer.
    u_cache.hold_lane = 0;
    u_cache.hold_slot = -1;
    u_cache.hold_next = HELD_CYCLES;
    held = stim.box(8, 8, 11, 5, 0, 8'd255, 8'd255, 8'd255, 8'd255);
    finished[0] = stim.polyphase(4, 4, 7, 3, 6, -2, 1);
    finished[1] = stim.box(3, 2, -4, 9, 2, 8'd90, 8'd255, 8'd255, 8'd60);
    send_queue.push_back(held);
    send_queue.push_back(finished[0]);
    send_queue.push_back(finished[1]);
    waited = 0;
    while ((send_queue.size() > 0 || sreq_valid || u_cache.outstanding() > 1) && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    quiet_from = cycle;
    repeat (2 * LATENCY_LIMIT) @(posedge clk);
    if (u_cache.hold_next != 0) fail("the held sample never reached lane 0");
    held_slot = held_pair_slot();
    if (held_slot < 0) fail("no held pair of lane 0 in the cache");
    if (u_cache.outstanding() != 1) begin
      fail($sformatf("%0d cache requests open, not the held pair alone", u_cache.outstanding()));
    end
    if (lane_of(held) != 0) fail($sformatf("held sample in lane %0d", lane_of(held)));
    foreach (finished[index]) begin
      if (lane_of(finished[index]) <= 0) begin
        fail($sformatf("finished sample %0d in lane %0d", index, lane_of(finished[index])));
      end
    end
    if (expected.size() != 3) fail($sformatf("%0d results outstanding, not 3", expected.size()));
    $display("core_reset: tag %h held in lane %0d at FIFO slot %0d, tags %h and %h finished in lanes %0d and %0d",
             decode(held).tag, lane_of(held), held_slot, decode(finished[0]).tag, decode(finished[1]).tag,
             lane_of(finished[0]), lane_of(finished[1]));
    $display("core_reset: their last pairs returned %0d cycles before the reset", cycle - quiet_from);

    // CORE RESET
    @(negedge clk);
    rst_n = 1'b0;
    accepted_before = accepted;
    send_queue.delete();
    expected.delete();
    model.reset_registers();
    model.banks_valid = 0;
    result_count = '0;
    error_flag = 0;
    after_reset = 1;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    wait_ports_open();
    check_registers("after the reset");

    // REORDER SLOTS
    // Five one-pair samples take reorder slots 0 to 4 and retire, so the head
    // stops at slot 5, which held a finished result before the reset. Nothing
    // may retire from it.
    stim.next_tag = 8'h00;
    lane_base = u_cache.lane_requests[0];
    for (int index = 0; index < 5; index++) begin
      send_queue.push_back(stim.box(1 + index % 2, 1, 2 * index - 3, index, index % 4, 8'd255, 8'(60 + 40 * index),
                                    8'd255, 8'd255));
    end
    wait_idle(1000);
    repeat (4 * LATENCY_LIMIT) @(posedge clk);

    // LANE FIFO SLOTS
    // Slots of lane 0 behind the held pair were written before the reset. A
    // 64-pair sample in lane 0 has its pair for one of them returned late, so the
    // lane must wait for it there.
    late_slot = (held_slot + 16) % FIFO_SLOTS;
    if (u_cache.lane_requests[0] - lane_base >= longint'(late_slot)) begin
      fail($sformatf("lane 0 has passed slot %0d since the reset", late_slot));
    end
    u_cache.hold_lane = 0;
    u_cache.hold_slot = late_slot;
    u_cache.hold_next = 200;
    send_queue.push_back(stim.box(16, 8, 0, 0, 0, 8'd255, 8'd255, 8'd255, 8'd255));
    for (int index = 0; index < 6; index++) begin
      send_queue.push_back(stim.box(1 + (3 * index) % 7, 1 + index % 3, index - 5, 2 * index, index % 4,
                                    8'd255, 8'(40 + 20 * index), 8'd255, 8'd255));
    end
    wait_idle(3000);
    if (u_cache.hold_next != 0) fail($sformatf("slot %0d of lane 0 never requested", late_slot));
    $display("core_reset: %0d results at the reset values, lane 0 slot %0d returned 200 cycles late", result_count,
             late_slot);

    // NEW CONFIGURATION
    configure(31'h0765_4320, 16'd45);
    send_queue.push_back(stim.weight_load());
    for (int index = 0; index < 8; index++) begin
      if (index % 2 == 0) begin
        send_queue.push_back(stim.polyphase(2 + index, 8 - index, 4 * index, 63 - index, index - 3, index, index % 4));
      end else begin
        send_queue.push_back(stim.box(9 - index, 1 + index, 2 * index, -index, index % 4, 8'd200, 8'd255, 8'd31,
                                      8'd255));
      end
    end
    wait_idle(3000);
    repeat (200) @(posedge clk);
    check_registers("at the end");
    if (result_count != 32'(accepted - accepted_before)) begin
      fail($sformatf("%0d results after the reset for %0d requests", result_count, accepted - accepted_before));
    end

    // Failures that the bench modules counted
    errors += u_cache.errors + u_host.errors + u_check_sres.errors;
    errors += g_check[0].u_check_creq.errors + g_check[1].u_check_creq.errors + g_check[2].u_check_creq.errors
            + g_check[3].u_check_creq.errors;
    if (first_error == "") first_error = u_cache.first_error;
    if (first_error == "") first_error = u_host.first_error;
    if (first_error == "") first_error = u_check_sres.first_error;
    if (errors == 0) begin
      $display("CORE RESET PASS: %0d results after the reset, none under an old tag", result_count);
      $finish;
    end else begin
      $display("CORE RESET FAIL: %0d errors, first: %s", errors, first_error);
      $fatal(1, "core reset case failed");
    end
  end

  initial begin
    #200000;
    $display("CORE RESET FAIL: watchdog at cycle %0d, %0d results outstanding", cycle, expected.size());
    $fatal(1, "watchdog");
  end

endmodule
