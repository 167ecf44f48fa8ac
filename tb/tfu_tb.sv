module tfu_tb;
  import tfu_pkg::*;
  import tfu_model_pkg::*;
  import tfu_stimulus_pkg::*;

  // RUN SETTINGS
  string test_name = "workload";
  int seed = 1;
  int cache_latency = 25;
  real period_ns = 0.943;
  real cfg_period_ns = 10.0;
  longint time_limit_ns = 200000;
  bit started = 0;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic check_enable = 1'b0;

  // SAMPLE AND RESULT PORTS
  logic sreq_valid = 1'b0;
  wire sreq_ready;
  logic [REQ_W-1:0] sreq_data = '0;
  wire sres_valid;
  logic sres_ready = 1'b1;
  wire [RES_W-1:0] sres_data;
  wire [RTAG_W-1:0] sres_tag;

  // CACHE PORTS
  wire [PORTS-1:0] creq_valid;
  wire [PORTS-1:0] creq_ready;
  wire [PORTS-1:0][ADDR_W-1:0] creq_addr;
  wire [PORTS-1:0][CTAG_W-1:0] creq_tag;
  wire [PORTS-1:0] cret_valid;
  wire [PORTS-1:0] cret_ready;
  wire [PORTS-1:0][CDATA_W-1:0] cret_data;
  wire [PORTS-1:0][CTAG_W-1:0] cret_tag;

  // REGISTER PORT AND SCAN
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
    .clk(clk),
    .rst_n(rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .sreq_valid(sreq_valid),
    .sreq_ready(sreq_ready),
    .sreq_data(sreq_data),
    .sres_valid(sres_valid),
    .sres_ready(sres_ready),
    .sres_data(sres_data),
    .sres_tag(sres_tag),
    .creq0_valid(creq_valid[0]),
    .creq0_ready(creq_ready[0]),
    .creq0_addr(creq_addr[0]),
    .creq0_tag(creq_tag[0]),
    .creq1_valid(creq_valid[1]),
    .creq1_ready(creq_ready[1]),
    .creq1_addr(creq_addr[1]),
    .creq1_tag(creq_tag[1]),
    .creq2_valid(creq_valid[2]),
    .creq2_ready(creq_ready[2]),
    .creq2_addr(creq_addr[2]),
    .creq2_tag(creq_tag[2]),
    .creq3_valid(creq_valid[3]),
    .creq3_ready(creq_ready[3]),
    .creq3_addr(creq_addr[3]),
    .creq3_tag(creq_tag[3]),
    .cret0_valid(cret_valid[0]),
    .cret0_ready(cret_ready[0]),
    .cret0_data(cret_data[0]),
    .cret0_tag(cret_tag[0]),
    .cret1_valid(cret_valid[1]),
    .cret1_ready(cret_ready[1]),
    .cret1_data(cret_data[1]),
    .cret1_tag(cret_tag[1]),
    .cret2_valid(cret_valid[2]),
    .cret2_ready(cret_ready[2]),
    .cret2_data(cret_data[2]),
    .cret2_tag(cret_tag[2]),
    .cret3_valid(cret_valid[3]),
    .cret3_ready(cret_ready[3]),
    .cret3_data(cret_data[3]),
    .cret3_tag(cret_tag[3]),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  tfu_cache u_cache (
    .clk(clk),
    .rst_n(rst_n),
    .check_enable(check_enable),
    .creq_valid(creq_valid),
    .creq_ready(creq_ready),
    .creq_addr(creq_addr),
    .creq_tag(creq_tag),
    .cret_valid(cret_valid),
    .cret_ready(cret_ready),
    .cret_data(cret_data),
    .cret_tag(cret_tag)
  );

  tfu_host u_host (
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .check_enable(check_enable),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata)
  );

  // OUTPUT STABILITY
  tfu_stream_check u_check_creq0 (.clk(clk), .rst_n(rst_n), .check_enable(check_enable), .stream(3'd0),
    .valid(creq_valid[0]), .ready(creq_ready[0]), .data({32'd0, creq_addr[0], creq_tag[0]}));
  tfu_stream_check u_check_creq1 (.clk(clk), .rst_n(rst_n), .check_enable(check_enable), .stream(3'd1),
    .valid(creq_valid[1]), .ready(creq_ready[1]), .data({32'd0, creq_addr[1], creq_tag[1]}));
  tfu_stream_check u_check_creq2 (.clk(clk), .rst_n(rst_n), .check_enable(check_enable), .stream(3'd2),
    .valid(creq_valid[2]), .ready(creq_ready[2]), .data({32'd0, creq_addr[2], creq_tag[2]}));
  tfu_stream_check u_check_creq3 (.clk(clk), .rst_n(rst_n), .check_enable(check_enable), .stream(3'd3),
    .valid(creq_valid[3]), .ready(creq_ready[3]), .data({32'd0, creq_addr[3], creq_tag[3]}));
  tfu_stream_check u_check_sres (.clk(clk), .rst_n(rst_n), .check_enable(check_enable), .stream(3'd4),
    .valid(sres_valid), .ready(sres_ready), .data({sres_tag, sres_data}));

  // BENCH STATE
  tfu_model model;
  tfu_stimulus stim;
  longint cycle = 0;
  int errors = 0;
  string first_error = "";

  // Shader core
  request_t send_queue [$];
  result_t expected [$];
  int request_valid_percent = 100;
  int result_ready_percent = 100;
  longint last_progress = 0;
  longint accepted = 0;
  logic [31:0] result_count = '0;
  bit error_seen = 0;
  bit empty_seen = 0;
  int error_requests = 0;

  // Measurement
  longint first_result_cycle = 0;
  longint last_result_cycle = 0;
  int measured_results = 0;
  bit measuring = 0;

  // Coverage of directed cases
  int tie_positive = 0;
  int tie_negative = 0;
  int saturate_positive = 0;
  int saturate_negative = 0;
  int weight_over_two = 0;
  int error_results = 0;

  // Reset windows
  int core_reset_edges = 0;
  int core_release_edges = 0;
  bit core_waiting_open = 0;

  // Register reads for the reset outcomes
  logic [31:0] read_history [$];

  // UTILITIES
  function automatic void fail(string message);
    errors++;
    if (first_error == "") first_error = message;
    $display("BENCH FAIL: cycle %0d: %s", cycle, message);
    $error("%s", message);
  endfunction

  task automatic wait_random_phase(real span_ns);
    #(span_ns * (0.05 + 0.9 * real'(stim.next_random() % 1000) / 1000.0));
  endtask

  // CLOCK GENERATION
  initial begin
    int period_ps;
    int high_ps;

    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    forever begin
      #(real'(period_ps - high_ps) / 1000.0);
      clk = 1'b1;
      #(real'(high_ps) / 1000.0);
      clk = 1'b0;
    end
  end

  initial begin
    #3.1416;
    forever begin
      cfg_clk = ~cfg_clk;
      #(cfg_period_ns / 2.0);
    end
  end

  // SHADER CORE
  function automatic void accept_request(request_t request);
    result_t result;
    fields_t fields;
    pair_addr_t addrs [$];

    fields = decode(request);
    if (fields.mode == MODE_POLYPHASE && !model.banks_valid) begin
      fail("bench sent a polyphase request before a weight load");
    end
    result = model.expect_result(request);
    if (fields.mode == MODE_WEIGHT_LOAD) begin
      model.load_weights();
      u_cache.expect_weight_load(model.weight_base);
    end else if (fields.mode != MODE_RESERVED) begin
      model.footprint(request, addrs);
      u_cache.expect_texels(addrs);
    end
    if (result.error) error_requests++;
    expected.push_back(result);
    accepted++;
  endfunction

  function automatic void check_result();
    result_t result;

    if (expected.size() == 0) begin
      fail($sformatf("result with tag %h and no request outstanding", sres_tag));
      return;
    end
    result = expected.pop_front();
    if (sres_tag !== result.tag || sres_data !== result.data) begin
      fail($sformatf("result %0d: tag %h data %h, expected tag %h data %h (pairs %0d, weight sum %0d, error %0b)",
                     result_count, sres_tag, sres_data, result.tag, result.data, result.pairs, result.weight_sum,
                     result.error));
    end
    result_count++;
    if (result.error) begin
      error_seen = 1;
      error_results++;
    end
    if (result.tie_positive) tie_positive++;
    if (result.tie_negative) tie_negative++;
    if (result.saturate_positive) saturate_positive++;
    if (result.saturate_negative) saturate_negative++;
    if (result.weight_over_two) weight_over_two++;
    if (measuring && !result.weight_load) begin
      if (measured_results == 0) first_result_cycle = cycle;
      last_result_cycle = cycle;
      measured_results++;
    end
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (rst_n !== 1'b1) begin
      send_queue.delete();
      expected.delete();
      sreq_valid <= 1'b0;
      sres_ready <= 1'b1;
      last_progress = cycle;
    end else begin
      if (check_enable && $isunknown({sreq_ready, sres_valid})) begin
        fail($sformatf("sreq_ready %b or sres_valid %b unknown", sreq_ready, sres_valid));
      end
      if (sreq_valid && sreq_ready === 1'b1) begin
        accept_request(send_queue.pop_front());
        last_progress = cycle;
      end
      if (sres_valid === 1'b1 && sres_ready) begin
        check_result();
        last_progress = cycle;
      end
      if (!sreq_valid || sreq_ready === 1'b1) begin
        if (send_queue.size() > 0 && stim.chance(request_valid_percent)) begin
          sreq_valid <= 1'b1;
          sreq_data <= send_queue[0];
        end else begin
          sreq_valid <= 1'b0;
        end
      end
      sres_ready <= stim.chance(result_ready_percent);
      if ((send_queue.size() > 0 || expected.size() > 0) && cycle - last_progress > 5000) begin
        fail($sformatf("no progress for 5000 cycles, %0d results outstanding", expected.size()));
        finish_bench();
      end
    end
  end

  // READY OUTPUTS
  // The descriptor FIFO holds 128 requests, so the port must take a request
  // while fewer than that are outstanding. A return queue with no traffic
  // for 32 cycles has drained into its lane.
  int return_quiet [PORTS];

  initial begin
    for (int port = 0; port < PORTS; port++) return_quiet[port] = 0;
  end

  always @(posedge clk) begin
    if (expected.size() == 0) empty_seen = 1;
    for (int port = 0; port < PORTS; port++) begin
      return_quiet[port] = (cret_valid[port] === 1'b1) ? 0 : return_quiet[port] + 1;
    end
    if (check_enable && rst_n === 1'b1 && !core_waiting_open) begin
      if (expected.size() < 120 && sreq_ready !== 1'b1) begin
        fail($sformatf("sreq_ready low with %0d requests outstanding", expected.size()));
      end
      for (int port = 0; port < PORTS; port++) begin
        if (return_quiet[port] > 32 && cret_ready[port] !== 1'b1) begin
          fail($sformatf("cret%0d_ready low after %0d cycles without a return", port, return_quiet[port]));
        end
      end
    end
  end

  // RESET WINDOW OF THE CLK DOMAIN
  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      core_reset_edges++;
      core_release_edges = 0;
      core_waiting_open = 1;
      if (core_reset_edges >= 3) begin
        if (sreq_ready !== 1'b0 || sres_valid !== 1'b0 || creq_valid !== '0 || cret_ready !== '0) begin
          fail($sformatf("edge %0d of rst_n: sreq_ready %b sres_valid %b creq_valid %b cret_ready %b",
                         core_reset_edges, sreq_ready, sres_valid, creq_valid, cret_ready));
        end
      end
    end else begin
      core_reset_edges = 0;
      if (core_waiting_open) begin
        core_release_edges++;
        if (sreq_ready === 1'b1 && cret_ready === '1) begin
          core_waiting_open = 0;
        end else if (core_release_edges > 9) begin
          fail($sformatf("ports closed %0d cycles after rst_n rose (sreq_ready %b cret_ready %b)",
                         core_release_edges - 1, sreq_ready, cret_ready));
          core_waiting_open = 0;
        end
      end
    end
  end

  // REQUESTS
  task automatic send(request_t request);
    send_queue.push_back(request);
  endtask

  task automatic wait_idle();
    while (send_queue.size() > 0 || sreq_valid || expected.size() > 0) begin
      @(posedge clk);
    end
    repeat (4) @(posedge clk);
  endtask

  // REGISTER ACCESS
  task automatic register_write(logic [15:0] addr, logic [31:0] data);
    logic [31:0] unused;
    bit completed;

    u_host.access(1'b1, addr, data, unused, completed);
    if (!completed) fail($sformatf("write to %h cut off", addr));
    model.write_register(addr, data);
    if ({addr[15:2], 2'b00} == REG_STATUS && data[0]) begin
      error_seen = 0;
      error_requests = 0;
    end
  endtask

  task automatic register_read(logic [15:0] addr, output logic [31:0] data);
    bit completed;

    u_host.access(1'b0, addr, 32'd0, data, completed);
    if (!completed) fail($sformatf("read of %h cut off", addr));
    read_history.push_back(data);
    if (read_history.size() > 8) void'(read_history.pop_front());
  endtask

  // Exact check of any register while the block is idle
  task automatic check_register_idle(logic [15:0] addr);
    logic [31:0] data;
    logic [31:0] value;

    register_read(addr, data);
    value = model.register_value(addr, error_seen, 1'b1, result_count);
    if (data !== value) begin
      fail($sformatf("register %h reads %h, expected %h", addr, data, value));
    end
  endtask

  // Check of a register read while results flow
  task automatic check_register_busy(logic [15:0] addr);
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] count_before;
    bit error_before;
    logic [15:0] word;

    count_before = result_count;
    error_before = error_seen;
    empty_seen = (expected.size() == 0);
    register_read(addr, data);
    word = {addr[15:2], 2'b00};
    if (word == REG_RESULT_COUNT) begin
      if (data - count_before > result_count - count_before) begin
        fail($sformatf("RESULT_COUNT reads %0d, outside %0d to %0d", data, count_before, result_count));
      end
    end else if (word == REG_STATUS) begin
      if (error_before && data[0] !== 1'b1) fail("STATUS.ERROR clear after an error result");
      if (error_requests == 0 && data[0] !== 1'b0) fail("STATUS.ERROR set without an error request");
      if ($isunknown(data) || data[31:2] != 0) fail($sformatf("STATUS reads %h", data));
      if (!empty_seen && data[1] !== 1'b0) fail("STATUS.IDLE set while results were outstanding");
    end else begin
      value = model.register_value(addr, error_seen, 1'b1, result_count);
      if (data !== value) begin
        fail($sformatf("register %h reads %h during traffic, expected %h", addr, data, value));
      end
    end
  endtask

  task automatic configure(bit random_layout);
    logic [30:0] base;

    for (int tex = 0; tex < 4; tex++) begin
      if (random_layout) begin
        base = 31'h0100_0000 + 31'(stim.next_random() % 31'h0400_0000);
        model.tex_pitch[tex] = 16'(stim.random_range(0, 300));
      end else begin
        base = 31'h0100_0000 + 31'(tex * 31'h0080_0000) + 31'(tex * 3);
        model.tex_pitch[tex] = 16'(96 + 13 * tex);
      end
      model.tex_base[tex] = base;
    end
    if (random_layout) begin
      model.tex_pitch[1] = 16'd0;
      model.tex_base[3] = 31'h7FFF_FF80;
    end
    model.weight_base = model.table_base;
    register_write(REG_WEIGHT_BASE, {1'b0, model.weight_base});
    for (int tex = 0; tex < 4; tex++) begin
      register_write(REG_TEX_BASE0 + 16'(8 * tex), {1'b0, model.tex_base[tex]});
      register_write(REG_TEX_BASE0 + 16'(8 * tex + 4), {16'd0, model.tex_pitch[tex]});
    end
  endtask

  task automatic check_all_registers_idle();
    check_register_idle(REG_ID);
    check_register_idle(REG_STATUS);
    check_register_idle(REG_WEIGHT_BASE);
    for (int tex = 0; tex < 4; tex++) begin
      check_register_idle(REG_TEX_BASE0 + 16'(8 * tex));
      check_register_idle(REG_TEX_BASE0 + 16'(8 * tex + 4));
    end
    check_register_idle(REG_RESULT_COUNT);
  endtask

  task automatic load_table();
    wait_idle();
    send(stim.weight_load());
    wait_idle();
  endtask

  // RESETS
  task automatic wait_ports_open();
    int waited;

    waited = 0;
    while (sreq_ready !== 1'b1 && waited < 40) begin
      @(posedge clk);
      waited++;
    end
    @(posedge clk);
  endtask

  task automatic start_bench(bit cfg_first);
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (20) @(posedge clk);
    if (cfg_first) begin
      repeat (9) @(posedge cfg_clk);
      wait_random_phase(cfg_period_ns);
      cfg_rst_n = 1'b1;
      repeat (3) @(posedge clk);
      wait_random_phase(period_ns);
      rst_n = 1'b1;
    end else begin
      wait_random_phase(period_ns);
      rst_n = 1'b1;
      repeat (9) @(posedge cfg_clk);
      wait_random_phase(cfg_period_ns);
      cfg_rst_n = 1'b1;
    end
    wait_ports_open();
    repeat (2) @(posedge cfg_clk);
    check_enable = 1'b1;
  endtask

  // What rst_n clears in the bench's view of the block
  function automatic void core_reset_state();
    model.reset_registers();
    model.banks_valid = 0;
    result_count = '0;
    error_seen = 0;
    error_requests = 0;
  endfunction

  task automatic core_reset(real length_ns);
    rst_n = 1'b0;
    core_reset_state();
    #(length_ns);
    rst_n = 1'b1;
  endtask

  // THROUGHPUT STREAM
  task automatic stream_8x8(int samples, bit odd, output real cycles_per_sample);
    wait_idle();
    measuring = 1;
    measured_results = 0;
    for (int sample = 0; sample < samples; sample++) begin
      send(stim.polyphase(8, 8, stim.random_range(0, 63), stim.random_range(0, 63),
                          2 * stim.random_range(-20, 100) + int'(odd), stim.random_range(-10, 60),
                          stim.random_range(0, 3)));
    end
    wait_idle();
    measuring = 0;
    if (measured_results > 1) begin
      cycles_per_sample = real'(last_result_cycle - first_result_cycle) / real'(measured_results - 1);
    end else begin
      cycles_per_sample = 1.0e6;
    end
  endtask

  // THROUGHPUT LIMITS
  // The block sustains one aligned 8x8 sample per 8 cycles at eight columns, and proportionally fewer at four.
  localparam real ALIGNED_LIMIT = 8.0 * 8.0 / LANE_COLUMNS;
  localparam real UNALIGNED_LIMIT = 16.0 * 8.0 / LANE_COLUMNS;

  // RUNS
  task automatic run_workload();
    real figure;

    start_bench(0);
    configure(0);
    model.table_smooth();
    load_table();
    stream_8x8(160, 0, figure);
    $display("FIGURE cycles_per_sample %0.2f", figure);
    $display("FIGURE mult_columns %0d", LANE_COLUMNS);
    if (figure > ALIGNED_LIMIT) fail($sformatf("cycles_per_sample %0.2f above %0.1f", figure, ALIGNED_LIMIT));
    check_all_registers_idle();
  endtask

  task automatic run_throughput();
    real figure;

    u_cache.set_timing(cache_latency, cache_latency, 0, 100, 100);
    start_bench(1);
    configure(0);
    model.table_smooth();
    load_table();
    stream_8x8(120, 0, figure);
    $display("FIGURE cycles_per_sample %0.2f", figure);
    if (figure > ALIGNED_LIMIT) fail($sformatf("cycles_per_sample %0.2f above %0.1f at cache latency %0d", figure, ALIGNED_LIMIT, cache_latency));
  endtask

  task automatic run_unaligned();
    real figure;

    start_bench(0);
    configure(0);
    model.table_smooth();
    load_table();
    stream_8x8(80, 1, figure);
    $display("FIGURE unaligned_cycles_per_sample %0.2f", figure);
    if (figure > UNALIGNED_LIMIT) fail($sformatf("unaligned cycles_per_sample %0.2f above %0.1f", figure, UNALIGNED_LIMIT));
  endtask

  task automatic latency_sample(request_t request, inout int worst);
    int latency;

    send(request);
    wait_idle();
    latency = int'(last_result_cycle - u_cache.last_texel_return);
    if (latency > worst) worst = latency;
    if (latency > 26) begin
      fail($sformatf("latency %0d cycles for %0dx%0d x0 %0d", latency, decode(request).width,
                     decode(request).height, decode(request).x0));
    end
  endtask

  // Latency of a sample in lane 3. Lanes 0 to 2 are filled with one-pair
  // samples whose returns wait, then released once the sample is in lane 3.
  task automatic lane_latency(request_t request, output int latency);
    pair_addr_t addrs [$];
    request_t filler;
    int lane;

    wait_idle();
    u_cache.held_lanes = 4'b0111;
    lane = 0;
    for (int index = 0; index < 64 && lane != LANES - 1; index++) begin
      filler = stim.box(1, 1, 2 * index, 30, 0, 8'd255, 8'd255, 8'd255, 8'd255);
      send(filler);
      while (send_queue.size() > 0) @(posedge clk);
      repeat (12) @(posedge clk);
      addrs.delete();
      model.footprint(filler, addrs);
      lane = u_cache.lane_of_pair[addrs[0]];
    end
    send(request);
    while (send_queue.size() > 0) @(posedge clk);
    repeat (4) @(posedge clk);
    u_cache.held_lanes = '0;
    wait_idle();
    addrs.delete();
    model.footprint(request, addrs);
    if (u_cache.lane_of_pair[addrs[addrs.size() - 1]] != LANES - 1) fail("latency sample did not reach lane 3");
    latency = int'(last_result_cycle - u_cache.last_texel_return);
  endtask

  task automatic run_latency();
    int worst;

    start_bench(0);
    configure(0);
    model.table_smooth();
    load_table();
    measuring = 1;
    worst = 0;
    for (int size = 1; size <= 16; size++) begin
      latency_sample(stim.polyphase(size, size, size, 2 * size, 2 * size, size, 0), worst);
      latency_sample(stim.polyphase(size, size, 3 * size, size, 2 * size + 1, size, 1), worst);
    end
    for (int size = 1; size <= 16; size += 3) begin
      latency_sample(stim.polyphase(size, 17 - size, 5, 9, 4, 2, 2), worst);
      latency_sample(stim.box(17 - size, size, -7, 3, 3, 8'd77, 8'd200, 8'd255, 8'd31), worst);
    end
    // Lane 3 must match the idle-block latency. Footprints start at 6 x 6, so
    // the fillers' results have left before the last pair returns.
    for (int size = 6; size <= 16; size++) begin
      for (int odd = 0; odd < 2; odd++) begin
        request_t request;
        int idle;
        int lane3;

        request = stim.polyphase(size, size, size, 2 * size, 2 * size + odd, size, odd);
        latency_sample(request, worst);
        idle = int'(last_result_cycle - u_cache.last_texel_return);
        lane_latency(request, lane3);
        if (lane3 != idle) begin
          fail($sformatf("latency %0d cycles in lane 3 and %0d in an idle block for %0dx%0d x0 %0d", lane3, idle,
                         size, size, 2 * size + odd));
        end
      end
    end
    measuring = 0;
    $display("FIGURE latency_cycles %0d", worst);
  endtask

  task automatic run_corner();
    result_t result;

    start_bench(0);
    configure(0);
    model.tex_base[2] = 31'h6000_0000;
    model.tex_pitch[2] = 16'd64;
    model.tex_base[3] = 31'h7000_0000;
    model.tex_pitch[3] = 16'd32;
    register_write(REG_TEX_BASE0 + 16'd16, {1'b0, model.tex_base[2]});
    register_write(REG_TEX_BASE0 + 16'd20, {16'd0, model.tex_pitch[2]});
    register_write(REG_TEX_BASE0 + 16'd24, {1'b0, model.tex_base[3]});
    register_write(REG_TEX_BASE0 + 16'd28, {16'd0, model.tex_pitch[3]});
    model.table_corner();
    load_table();

    // Full-coverage box over 32767, 0, 0, 32767
    result = model.expect_result(stim.box(4, 1, 0, 0, 3, 8'd255, 8'd255, 8'd255, 8'd255));
    if (result.data[15:0] != 16'd16384) begin
      fail($sformatf("model gives %0d for the full-coverage box, not 16384", result.data[15:0]));
    end
    send(stim.box(4, 1, 0, 0, 3, 8'd255, 8'd255, 8'd255, 8'd255));
    send(stim.box(4, 1, 4, 2, 3, 8'd255, 8'd255, 8'd255, 8'd255));

    // Sharpening kernel on both axes
    for (int x0 = -3; x0 <= 4; x0++) begin
      send(stim.polyphase(3, 3, 0, 0, x0, 1, 3));
      send(stim.polyphase(3, 3, 0, 0, x0, x0 + 5, 0));
      send(stim.polyphase(3, 3, 0, 0, x0, 2, 2));
    end

    // Rounding ties
    for (int y0 = 0; y0 < 12; y0++) begin
      send(stim.polyphase(2, 1, 1, 1, 2 * y0, y0, 2));
      send(stim.box(2, 1, 2 * y0 + 8, y0, 2, 8'd255, 8'd255, 8'd255, 8'd255));
    end

    // One texel wide and one texel tall
    send(stim.box(1, 5, 3, 0, 0, 8'd200, 8'd100, 8'd255, 8'd10));
    send(stim.box(1, 1, -5, 7, 1, 8'd255, 8'd255, 8'd255, 8'd255));
    send(stim.box(1, 3, 6, 1, 2, 8'd128, 8'd128, 8'd64, 8'd200));
    send(stim.box(7, 1, -1, 4, 0, 8'd17, 8'd240, 8'd180, 8'd180));
    send(stim.box(16, 1, -9, 0, 3, 8'd1, 8'd254, 8'd255, 8'd255));
    send(stim.box(1, 16, 11, -3, 1, 8'd255, 8'd129, 8'd0, 8'd127));
    send(stim.box(1, 1, 0, 0, 0, 8'd50, 8'd50, 8'd255, 8'd255));

    // Negative odd x0
    send(stim.polyphase(4, 2, 2, 2, -3, -1, 0));
    send(stim.polyphase(1, 1, 2, 2, -1, -1, 1));
    send(stim.box(16, 4, -15, -2, 0, 8'd90, 8'd30, 8'd255, 8'd1));
    send(stim.box(5, 5, -7, 3, 1, 8'd0, 8'd255, 8'd128, 8'd127));

    // Saturation with full-scale weights
    for (int x0 = 0; x0 < 4; x0++) begin
      send(stim.polyphase(16, 16, 5, 5, x0 - 2, 0, 3));
      send(stim.polyphase(2, 2, 5, 5, x0, 1, 3));
      send(stim.polyphase(3, 1, 0, 2, x0, 0, 3));
    end

    // Normalized values beyond 36 bits, spread over the lanes by longer samples between them
    for (int round = 0; round < 16; round++) begin
      send(stim.polyphase(stim.random_range(1, 16), stim.random_range(1, 8), 7, 8, round, round, 0));
      send(stim.polyphase(2, 1 + round % 3, 6, 6, 2 * round + (round / 8), round, 3));
    end

    // Beyond the 36-bit range with both signs in every lane. Each lane below the
    // target is kept walking a 16 x 16 sample, so the target goes to the lowest
    // lane left. Region 7 makes every channel overflow, with the sign set by the
    // pair address parity.
    for (int lane = 0; lane < LANES; lane++) begin
      for (int parity = 0; parity < 2; parity++) begin
        request_t target;
        pair_addr_t addrs [$];

        wait_idle();
        for (int filler = 0; filler < lane; filler++) begin
          send(stim.polyphase(16, 16, 2, 2, 8 * filler, 40, 0));
        end
        target = stim.polyphase(2, 1, 6, 6, 32 + 4 * lane + 2 * parity, 3, 3);
        send(target);
        wait_idle();
        model.footprint(target, addrs);
        if (u_cache.lane_of_pair[addrs[0]] != lane) begin
          fail($sformatf("overflow sample went to lane %0d, not lane %0d", u_cache.lane_of_pair[addrs[0]], lane));
        end
      end
    end

    // FIFO credits used up behind a late first pair. The lane frees no slot while
    // the pair of its oldest slot is missing, so the walker must stop with exactly
    // the 64 credits in use, its last step trimmed from four pairs to two. Lanes
    // below the one under test walk 16 x 16 samples meanwhile.
    for (int lane = 0; lane < LANES; lane++) begin
      longint requests_before;

      wait_idle();
      requests_before = u_cache.lane_requests[lane];
      for (int filler = 0; filler < lane; filler++) begin
        send(stim.polyphase(16, 16, 2, 2, 8 * filler, 40, 0));
      end
      u_cache.hold_lane = lane;
      u_cache.hold_next = 500;
      send(stim.polyphase(4, 1, 2, 2, 0, 0, 0));
      repeat (30) @(posedge clk);
      send(stim.polyphase(16, 16, 2, 2, 0, 8, 0));
      repeat (300) @(posedge clk);
      if (u_cache.lane_requests[lane] - requests_before != FIFO_CREDITS) begin
        fail($sformatf("%0d pairs requested for lane %0d behind a missing pair, not %0d",
                       u_cache.lane_requests[lane] - requests_before, lane, FIFO_CREDITS));
      end
    end

    // Next lap written ahead of the reader. The pair of slot 4 comes back late
    // while the lane walks a 16 x 16 sample, so the walker refills slots 0 to 3
    // before slot 4 is read. Reading slots 4 to 63 must leave them valid.
    for (int lane = 0; lane < LANES; lane++) begin
      longint requests_before;

      wait_idle();
      requests_before = u_cache.lane_requests[lane];
      for (int filler = 0; filler < lane; filler++) begin
        send(stim.polyphase(16, 16, 2, 2, 8 * filler, 40, 0));
      end
      u_cache.hold_lane = lane;
      u_cache.hold_slot = 4;
      u_cache.hold_next = 300;
      send(stim.polyphase(16, 16, 3, 3, 2 * lane, 24, 1));
      wait_idle();
      if (u_cache.hold_next != 0) fail($sformatf("slot 4 of lane %0d never requested", lane));
      if (u_cache.lane_requests[lane] - requests_before < 128) begin
        fail($sformatf("late slot 4 sample did not reach lane %0d", lane));
      end
      u_cache.hold_next = 0;
    end

    // Four one-pair samples in each lane, with their returns held back until all
    // are fetched. The lanes then end their samples within a few cycles of each
    // other, and the reorder buffer writes one result a cycle. The lane released
    // last in each round finds the other lanes' results waiting.
    for (int round = 0; round < LANES; round++) begin
      wait_idle();
      u_cache.held_lanes = '1;
      for (int index = 0; index < 4 * LANES; index++) begin
        send(stim.box(1 + index % 2, 1, 2 * index + round, round, index % 4, 8'd255, 8'd200, 8'd255, 8'd255));
      end
      repeat (200) @(posedge clk);
      u_cache.held_lanes = '0;
      u_cache.held_lanes[round] = 1'b1;
      repeat (3) @(posedge clk);
      u_cache.held_lanes = '0;
    end

    // Result queues backed up. Lane 0 holds the oldest sample, so the other
    // lanes' results are all written to the reorder buffer. One lane starts
    // alone and the other two follow after a delay swept over 16 cycles, so
    // their first results meet its credit-limited ones at every phase of the
    // round robin.
    for (int first = 1; first < LANES; first++) begin
      for (int delay = 0; delay < 16; delay++) begin
        wait_idle();
        u_cache.held_lanes = '1;
        for (int index = 0; index < 4 * LANES; index++) begin
          send(stim.box(1 + index % 2, 1, 2 * (index + delay), first, index % 4, 8'd255, 8'd180, 8'd255, 8'd255));
        end
        repeat (100) @(posedge clk);
        u_cache.held_lanes[first] = 1'b0;
        repeat (delay) @(posedge clk);
        u_cache.held_lanes = 4'b0001;
        repeat (30) @(posedge clk);
        u_cache.held_lanes = '0;
      end
    end

    // Errors
    send(stim.reserved());
    send(stim.polyphase(4, 4, 3, 3, 0, 0, 0));
    send(stim.polyphase(3, 3, 4, 2, 1, 1, 1));
    send(stim.polyphase(2, 2, 4, 4, 1, 1, 1));
    send(stim.polyphase(16, 16, 1, 1, 0, 0, 0));
    wait_idle();

    if (tie_positive == 0 || tie_negative == 0) fail("rounding ties of both signs not reached");
    if (saturate_positive == 0 || saturate_negative == 0) fail("saturation of both signs not reached");
    if (weight_over_two == 0) fail("no 2D weight above 2.0");
    if (error_results < 3) fail("error results not reached");
    $display("corner: ties %0d/%0d saturation %0d/%0d over two %0d errors %0d", tie_positive, tie_negative,
             saturate_positive, saturate_negative, weight_over_two, error_results);

    check_register_idle(REG_STATUS);
    register_write(REG_STATUS, 32'd1);
    check_register_idle(REG_STATUS);
    check_register_idle(REG_RESULT_COUNT);
  endtask

  task automatic random_burst(int count);
    for (int index = 0; index < count; index++) begin
      send(stim.random_request(1));
    end
  endtask

  task automatic run_random();
    u_cache.set_timing(0, 60, 1, 75, 80);
    request_valid_percent = 80;
    result_ready_percent = 70;
    start_bench(seed % 2);
    configure(1);
    check_all_registers_idle();
    stim.table_random();
    load_table();
    for (int burst = 0; burst < 6; burst++) begin
      random_burst(stim.random_range(20, 40));
      repeat (stim.random_range(50, 300)) @(posedge clk);
      check_register_busy(REG_RESULT_COUNT);
      check_register_busy(REG_STATUS);
      check_register_busy(REG_ID);
      check_register_busy(tex_pitch_address(stim.random_range(0, 3)));
      wait_idle();
      check_register_idle(REG_STATUS);
      check_register_idle(REG_RESULT_COUNT);
      if (burst % 2 == 1) begin
        register_write(REG_STATUS, 32'd1);
        check_register_idle(REG_STATUS);
        for (int index = 0; index < 12; index++) begin
          send(stim.box(stim.random_size(), stim.random_size(), stim.random_range(-20, 20), stim.random_range(-9, 9),
                        stim.random_range(0, 3), 8'd255, 8'd255, 8'd255, 8'd255));
        end
        repeat (20) @(posedge clk);
        check_register_busy(REG_STATUS);
        wait_idle();
        stim.table_random();
        send(stim.weight_load());
      end
      if (burst == 3) begin
        configure(1);
        register_write(16'h000C, 32'hFFFF_FFFF);
        register_write(16'h0034, 32'h1234_5678);
        register_write(REG_ID, 32'h0);
        register_write(REG_RESULT_COUNT, 32'h0);
        check_register_idle(16'h000C);
        check_register_idle(16'h0034);
        check_register_idle(16'hFFFC);
        check_register_idle(16'h0009);
        check_register_idle(16'h0017);
        check_all_registers_idle();
      end
    end
    wait_idle();

    // Results held back until the request port closes
    result_ready_percent = 0;
    for (int index = 0; index < 220; index++) begin
      send(stim.box(stim.random_range(1, 2), 1, stim.random_range(-9, 9), 0, 0, 8'd255, 8'd255, 8'd255, 8'd255));
    end
    repeat (1500) @(posedge clk);
    if (send_queue.size() == 0) fail("request port still open with 220 results held back");
    $display("random: %0d requests outstanding with results held back", expected.size());
    result_ready_percent = 70;
    wait_idle();
  endtask

  function automatic logic [15:0] tex_pitch_address(int tex);
    return REG_TEX_BASE0 + 16'(8 * tex + 4);
  endfunction

  task automatic run_weights();
    real figure;

    start_bench(0);
    configure(0);
    for (int round = 0; round < 2; round++) begin
      if (round == 0) model.table_smooth();
      else stim.table_random();
      load_table();
      stream_8x8(48, 0, figure);
      $display("weights: round %0d cycles_per_sample %0.2f", round, figure);
      if (figure > ALIGNED_LIMIT) fail($sformatf("cycles_per_sample %0.2f above %0.1f after weight load %0d", figure, ALIGNED_LIMIT, round));
      random_burst(12);
      wait_idle();
    end
    // Two loads back to back, then from a base on another port
    send(stim.weight_load());
    send(stim.weight_load());
    send(stim.polyphase(8, 8, 7, 9, 0, 0, 0));
    wait_idle();
    model.table_base = model.table_base + 31'd1;
    model.table_smooth();
    model.weight_base = model.table_base;
    register_write(REG_WEIGHT_BASE, {1'b0, model.weight_base});
    load_table();
    stream_8x8(48, 0, figure);
    if (figure > ALIGNED_LIMIT) fail($sformatf("cycles_per_sample %0.2f above %0.1f after the third load", figure, ALIGNED_LIMIT));
    check_all_registers_idle();
  endtask

  // Reset outcomes: a written register holds its old or its new value
  task automatic check_write_outcome(logic [15:0] addr, logic [31:0] old_value, logic [31:0] new_value);
    logic [31:0] data;

    register_read(addr, data);
    if (data !== old_value && data !== new_value) begin
      fail($sformatf("register %h reads %h after a reset, expected %h or %h", addr, data, old_value, new_value));
    end
    model.write_register(addr, data);
  endtask

  function automatic bit allowed_read(logic [31:0] data, logic [31:0] value, logic [31:0] other);
    if (data === value || data === other) return 1;
    foreach (read_history[index]) begin
      if (data === read_history[index]) return 1;
    end
    return 0;
  endfunction

  task automatic core_reset_during_access(bit write, int step);
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    bit completed;
    logic [15:0] addr;

    addr = REG_TEX_BASE0 + 16'd12;
    old_value = {16'd0, model.tex_pitch[1]};
    new_value = {16'd0, 16'(stim.next_random())};
    fork
      u_host.access(write, addr, new_value, data, completed);
      begin
        u_host.wait_started();
        #(real'(step) * 4.1 + real'(stim.next_random() % 1000) / 1000.0);
        core_reset(16.0 * period_ns);
      end
    join
    if (!completed) fail("register access cut off by rst_n");
    if (!write) begin
      if (!allowed_read(data, old_value, 32'd0)) begin
        fail($sformatf("read across rst_n returned %h, expected %h, 0 or an earlier read", data, old_value));
      end
      read_history.push_back(data);
    end
    wait_ports_open();
    check_write_outcome(addr, 32'd0, write ? new_value : 32'd0);
    check_register_idle(REG_WEIGHT_BASE);
    register_write(addr, {16'd0, 16'(step * 7 + 1)});
  endtask

  task automatic run_reset_core();
    request_t request;

    request_valid_percent = 90;
    result_ready_percent = 85;
    u_cache.set_timing(5, 40, 1, 90, 90);
    start_bench(0);
    for (int round = 0; round < 6; round++) begin
      configure(round % 2);
      stim.table_random();
      load_table();
      random_burst(stim.random_range(15, 30));
      repeat (stim.random_range(10, 250)) @(posedge clk);
      wait_random_phase(period_ns);
      core_reset(16.0 * period_ns);
      // Access in the first cycle after the reset
      request = stim.box(stim.random_range(1, 6), stim.random_range(1, 6), stim.random_range(-9, 9),
                         stim.random_range(-9, 9), stim.random_range(0, 3), stim.random_code(), stim.random_code(),
                         stim.random_code(), stim.random_code());
      send_queue.push_back(request);
      sreq_valid = 1'b1;
      sreq_data = request;
      begin
        logic [31:0] data;

        register_read(REG_ID, data);
        if (!allowed_read(data, ID_VALUE, ID_VALUE)) begin
          fail($sformatf("first read after rst_n returned %h", data));
        end
      end
      wait_idle();
      check_register_idle(REG_RESULT_COUNT);
    end

    // rst_n in each cycle of a register read and write
    configure(0);
    for (int step = 0; step < 24; step++) begin
      core_reset_during_access(step % 2, step);
    end
    configure(0);
    model.table_smooth();
    load_table();
    random_burst(20);
    wait_idle();
    check_all_registers_idle();
  endtask

  // LANE ALONE
  // The reset_core run also drives a lane of its own at its ports, as the
  // partition is handed over. Its clock runs in that run alone, so that the
  // other runs take no longer.
  logic lane_enable = 1'b0;
  wire lane_clk = clk & lane_enable;
  logic lane_rst_n = 1'b0;
  logic lane_ret_valid = 1'b0;
  logic lane_ret_weight = 1'b0;
  logic [7:0] lane_ret_tag = '0;
  logic [CDATA_W-1:0] lane_ret_data = '0;
  logic lane_dsc_valid = 1'b0;
  logic [TFU_DSC_W-1:0] lane_dsc_data = '0;
  logic lane_res_credit = 1'b0;
  wire lane_dsc_credit;
  wire lane_res_valid;
  wire [ROB_W-1:0] lane_res_slot;
  wire [RES_W-1:0] lane_res_data;
  wire lane_res_error;
  wire lane_crd_return;
  wire [LANE_SCAN_CHAINS-1:0] lane_scan_out;

  tfu_lane u_lane_alone (
    .clk(lane_clk),
    .rst_n(lane_rst_n),
    .ret_valid(lane_ret_valid),
    .ret_weight(lane_ret_weight),
    .ret_tag(lane_ret_tag),
    .ret_data(lane_ret_data),
    .dsc_valid(lane_dsc_valid),
    .dsc_data(lane_dsc_data),
    .dsc_credit(lane_dsc_credit),
    .res_valid(lane_res_valid),
    .res_slot(lane_res_slot),
    .res_data(lane_res_data),
    .res_error(lane_res_error),
    .res_credit(lane_res_credit),
    .crd_return(lane_crd_return),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(lane_scan_out)
  );

  typedef struct {
    logic [ROB_W-1:0] slot;
    logic [RES_W-1:0] data;
    logic             error;
  } lane_result_t;

  tfu_model lane_model;
  lane_result_t lane_expected [$];
  bit lane_alone_done = 0;
  bit lane_counting = 0;
  bit lane_credits_held = 0;                          // the top's result queue keeps its credits
  int lane_low_edges = 0;
  int lane_high_edges = 0;
  int lane_slot = 0;                                  // FIFO slot of the next pair
  int lane_descriptors = 0;
  int lane_pairs = 0;
  int lane_results = 0;
  int lane_results_queued = 0;
  int lane_credits_owed = 0;
  int lane_descriptor_credits = 0;
  int lane_fifo_credits = 0;
  int lane_checked = 0;

  function automatic logic [TFU_DSC_W-1:0] lane_descriptor(request_t request, logic [ROB_W-1:0] slot);
    logic [TFU_DSC_W-1:0] descriptor;

    descriptor = '0;
    descriptor[DSC_MODE_LSB +: 2] = request[REQ_MODE_LSB +: 2];
    descriptor[DSC_WIDTH_LSB +: 4] = request[REQ_WIDTH_LSB +: 4];
    descriptor[DSC_HEIGHT_LSB +: 4] = request[REQ_HEIGHT_LSB +: 4];
    descriptor[DSC_HPHASE_LSB +: 6] = request[REQ_HPHASE_LSB +: 6];
    descriptor[DSC_VPHASE_LSB +: 6] = request[REQ_VPHASE_LSB +: 6];
    descriptor[DSC_X0_ODD] = request[REQ_X0_LSB];
    descriptor[DSC_COV_LEFT_LSB +: 32] = request[REQ_COV_LEFT_LSB +: 32];
    descriptor[DSC_ROB_LSB +: ROB_W] = slot;
    return descriptor;
  endfunction

  // Lane outputs. From the third edge with rst_n low to the second edge after
  // it rises, the lane must give nothing out.
  always @(posedge clk) begin
    lane_result_t result;

    if (lane_enable) begin
      if (lane_rst_n !== 1'b1) begin
        lane_low_edges++;
        lane_high_edges = 0;
      end else if (lane_low_edges > 0) begin
        lane_high_edges++;
        if (lane_high_edges > 2) lane_low_edges = 0;
      end
      if (lane_low_edges >= 3) begin
        if ({lane_res_valid, lane_dsc_credit, lane_crd_return} !== 3'b000) begin
          fail($sformatf("lane alone: res_valid %b dsc_credit %b crd_return %b at edge %0d of its reset",
                         lane_res_valid, lane_dsc_credit, lane_crd_return,
                         lane_high_edges > 0 ? lane_high_edges : lane_low_edges));
        end
      end else if (lane_counting) begin
        if ($isunknown({lane_res_valid, lane_dsc_credit, lane_crd_return})) begin
          fail($sformatf("lane alone: res_valid %b dsc_credit %b crd_return %b unknown", lane_res_valid,
                         lane_dsc_credit, lane_crd_return));
        end
        if (lane_dsc_credit === 1'b1) lane_descriptor_credits++;
        if (lane_crd_return === 1'b1) lane_fifo_credits++;
        if (lane_res_valid === 1'b1) begin
          lane_results++;
          lane_results_queued++;
          lane_credits_owed++;
          if (lane_results_queued > RES_CREDITS) begin
            fail($sformatf("lane alone: %0d results sent against %0d result credits", lane_results_queued,
                           RES_CREDITS));
          end
          if (lane_expected.size() == 0) begin
            fail($sformatf("lane alone: result for reorder slot %0d with no sample outstanding", lane_res_slot));
          end else begin
            result = lane_expected.pop_front();
            if (lane_res_slot !== result.slot || lane_res_data !== result.data || lane_res_error !== result.error) begin
              fail($sformatf("lane alone: result slot %0d data %h error %b, expected slot %0d data %h error %b",
                             lane_res_slot, lane_res_data, lane_res_error, result.slot, result.data, result.error));
            end
            lane_checked++;
          end
        end
      end
    end
  end

  // One cycle of inputs, which the lane samples at the next edge. Credits go
  // back one a cycle unless held, and res_credit stays high while holding.
  // Inputs change 50 ps after the edge, as from a register. Changed at the
  // edge itself, they reached the input registers of the routed netlist one
  // edge early in the netlist runs.
  task automatic lane_cycle(bit dsc_valid, logic [TFU_DSC_W-1:0] dsc_data, bit ret_valid, bit ret_weight,
                            logic [7:0] ret_tag, logic [CDATA_W-1:0] ret_data, bit holding = 0);
    lane_dsc_valid <= #0.05 dsc_valid;
    lane_dsc_data <= #0.05 dsc_data;
    lane_ret_valid <= #0.05 ret_valid;
    lane_ret_weight <= #0.05 ret_weight;
    lane_ret_tag <= #0.05 ret_tag;
    lane_ret_data <= #0.05 ret_data;
    if (holding) begin
      lane_res_credit <= #0.05 1'b1;
    end else if (lane_credits_owed > 0 && !lane_credits_held) begin
      lane_res_credit <= #0.05 1'b1;
      lane_credits_owed--;
      lane_results_queued--;
    end else begin
      lane_res_credit <= #0.05 1'b0;
    end
    @(posedge clk);
  endtask

  task automatic lane_idle(int cycles);
    repeat (cycles) lane_cycle(1'b0, '0, 1'b0, 1'b0, '0, '0);
  endtask

  // rst_n low for the given cycles after the first, with every valid and
  // credit input high. The inputs stay high in the cycle after rst_n rises,
  // which the lane's own reset register still holds. Pairs go to texel_tag
  // and weight words to weight_tag, alternately, ending with a weight word
  // when last_weight is set. A taken word or pair would change the results,
  // a taken descriptor would add one.
  task automatic lane_reset(int cycles, logic [7:0] weight_tag, logic [7:0] texel_tag, bit last_weight);
    bit weight;
    request_t filler;

    lane_counting = 0;
    lane_rst_n <= #0.05 1'b0;
    lane_credits_owed = 0;
    lane_results_queued = 0;
    lane_expected.delete();
    lane_cycle(1'b0, '0, 1'b0, 1'b0, '0, '0);
    for (int index = 0; index <= cycles; index++) begin
      weight = last_weight ^ ((cycles - index) % 2 == 1);
      filler = make_request(8'hEE, MODE_BOX, 1 + index % 16, 1 + index % 4, 0, 0, index, 0, 0, 8'd255, 8'd255,
                            8'd255, 8'd255);
      if (index == cycles) lane_rst_n <= #0.05 1'b1;
      lane_cycle(1'b1, lane_descriptor(filler, 6'(ROB_SLOTS - 1 - index % 8)), 1'b1, weight,
                 weight ? weight_tag : texel_tag, {8{16'h8001}}, 1'b1);
    end
    lane_slot = 0;
    lane_descriptors = 0;
    lane_pairs = 0;
    lane_results = 0;
    lane_descriptor_credits = 0;
    lane_fifo_credits = 0;
    lane_counting = 1;
  endtask

  // A descriptor with its first pair, and one pair a cycle after it, the last
  // one late if asked. A sample cut short by a reset expects no result.
  task automatic lane_sample(request_t request, logic [ROB_W-1:0] slot, int pairs_sent = -1, int last_delay = 0);
    pair_addr_t addrs [$];
    result_t result;

    lane_model.footprint(request, addrs);
    if (pairs_sent < 0) begin
      result = lane_model.expect_result(request);
      lane_expected.push_back('{slot, result.data, result.error});
      pairs_sent = addrs.size();
    end
    lane_descriptors++;
    for (int pair = 0; pair < pairs_sent; pair++) begin
      if (pair == pairs_sent - 1) lane_idle(last_delay);
      lane_cycle(pair == 0, lane_descriptor(request, slot), 1'b1, 1'b0, {2'b00, 6'(lane_slot)},
                 lane_model.read_pair(addrs[pair]));
      lane_slot = (lane_slot + 1) % FIFO_SLOTS;
      lane_pairs++;
    end
  endtask

  // Every result in, then every descriptor and pair credited once
  task automatic lane_drain(string step);
    int waited;

    waited = 0;
    while (lane_expected.size() > 0 && waited < 2000) begin
      lane_idle(1);
      waited++;
    end
    lane_idle(50);
    if (lane_expected.size() > 0) fail($sformatf("lane alone: %s: %0d results missing", step, lane_expected.size()));
    if (lane_results != lane_descriptors || lane_descriptor_credits != lane_descriptors
        || lane_fifo_credits != lane_pairs) begin
      fail($sformatf("lane alone: %s: %0d results and %0d descriptor credits for %0d descriptors, %0d FIFO credits for %0d pairs",
                     step, lane_results, lane_descriptor_credits, lane_descriptors, lane_fifo_credits, lane_pairs));
    end
  endtask

  task automatic run_lane_alone();
    lane_model = new();
    lane_model.tex_base[0] = 31'h0123_4560;
    lane_model.tex_pitch[0] = 16'd40;
    lane_model.table_smooth();
    lane_model.weight_base = lane_model.table_base;
    lane_model.load_weights();

    // Power-up reset, then the weight load from the first cycle after it. A
    // pair for slot 9 is held last, and the samples' own pair for that slot,
    // their last, comes 40 cycles after the others.
    lane_reset(20, 8'd20, 8'd9, 1'b0);
    for (int word = 0; word < 256; word++) begin
      lane_cycle(1'b0, '0, 1'b1, 1'b1, 8'(word), lane_model.read_pair(lane_model.weight_base + 31'(word)));
    end
    lane_idle(4);
    lane_sample(make_request(8'h01, MODE_POLYPHASE, 3, 2, 5, 9, 1, 0, 0), 6'd5);
    lane_sample(make_request(8'h02, MODE_BOX, 4, 3, 0, 0, -2, 3, 0, 8'd200, 8'd100, 8'd255, 8'd60), 6'd6, -1, 40);
    lane_drain("after power-up");

    // Reset with a sample whose pairs are partly in. The weight word of
    // phase 12 is held last. A sample of that phase has its descriptor and
    // first pair in the first cycle after the reset, and the result queue
    // keeps its credits until three samples are in, so exactly two results
    // may leave.
    lane_sample(make_request(8'h03, MODE_POLYPHASE, 8, 8, 7, 7, 0, 4, 0), 6'd9, 10);
    lane_idle(3);
    lane_reset(16, 8'(4 * 12), 8'd1, 1'b1);
    lane_credits_held = 1;
    lane_sample(make_request(8'h04, MODE_POLYPHASE, 4, 3, 12, 12, 2, 1, 0), 6'd33);
    lane_sample(make_request(8'h05, MODE_BOX, 3, 2, 0, 0, 5, -1, 0, 8'd255, 8'd128, 8'd40, 8'd255), 6'd34);
    lane_sample(make_request(8'h06, MODE_POLYPHASE, 2, 4, 12, 3, -1, 2, 0), 6'd35);
    lane_idle(150);
    if (lane_results != RES_CREDITS) begin
      fail($sformatf("lane alone: %0d results sent with the result credits held, not %0d", lane_results, RES_CREDITS));
    end
    lane_credits_held = 0;
    lane_drain("after a reset in a sample");
    $display("reset_core: lane alone: %0d results compared", lane_checked);
    lane_alone_done = 1;
  endtask

  task automatic cfg_reset(real length_ns);
    cfg_rst_n = 1'b0;
    #(length_ns);
    cfg_rst_n = 1'b1;
  endtask

  // cfg_rst_n in one cycle of a flag-clearing write
  task automatic cfg_reset_during_clear(int step);
    logic [31:0] data;
    bit completed;
    logic [31:0] pitch;

    wait_idle();
    send(stim.reserved());
    wait_idle();
    fork
      u_host.access(1'b1, REG_STATUS, 32'd1, data, completed);
      begin
        u_host.wait_started();
        #(real'(step) * cfg_period_ns + real'(stim.next_random() % 9000) / 1000.0);
        cfg_reset(8.0 * cfg_period_ns);
      end
    join
    // A write in the first cycle after cfg_rst_n
    pitch = {16'd0, 16'(step * 11 + 3)};
    u_host.access(1'b1, tex_pitch_address(3), pitch, data, completed);
    if (!completed) fail("first write after cfg_rst_n cut off");
    model.tex_pitch[3] = pitch[15:0];
    repeat (stim.random_range(5, 12)) @(posedge cfg_clk);
    error_seen = 0;
    error_requests = 0;
    send(stim.reserved());
    wait_idle();
    repeat (20) @(posedge cfg_clk);
    check_register_idle(REG_STATUS);
    check_register_idle(tex_pitch_address(3));
    register_write(REG_STATUS, 32'd1);
    check_register_idle(REG_STATUS);
  endtask

  task automatic cfg_reset_during_access(bit write, int step);
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    bit completed;
    logic [15:0] addr;

    addr = REG_WEIGHT_BASE;
    old_value = {1'b0, model.weight_base};
    new_value = {1'b0, 31'(stim.next_random())};
    fork
      u_host.access(write, addr, new_value, data, completed);
      begin
        u_host.wait_started();
        #(real'(step) * cfg_period_ns / 2.0 + real'(stim.next_random() % 4000) / 1000.0);
        cfg_reset(8.0 * cfg_period_ns);
      end
    join
    if (completed && !write && data !== old_value) begin
      fail($sformatf("read finished across cfg_rst_n with %h, expected %h", data, old_value));
    end
    if (write) check_write_outcome(addr, old_value, new_value);
    else check_register_idle(addr);
    check_register_idle(REG_TEX_BASE0);
    check_register_idle(REG_ID);
  endtask

  task automatic run_reset_cfg();
    request_valid_percent = 70;
    result_ready_percent = 80;
    u_cache.set_timing(0, 30, 1, 85, 85);
    start_bench(1);
    configure(0);
    model.table_smooth();
    load_table();
    for (int step = 0; step < 12; step++) begin
      cfg_reset_during_clear(step);
    end
    fork
      begin
        for (int round = 0; round < 6; round++) begin
          for (int index = 0; index < 15; index++) send(stim.random_request(0));
          repeat (200) @(posedge clk);
        end
      end
      begin
        for (int step = 0; step < 20; step++) begin
          cfg_reset_during_access(step % 2, step);
        end
      end
    join
    wait_idle();
    check_all_registers_idle();
  endtask

  // Both resets, in the order given by the case
  task automatic both_resets(int order);
    case (order)
      0: begin
        rst_n = 1'b0;
        cfg_rst_n = 1'b0;
        core_reset_state();
        #(8.0 * cfg_period_ns);
        rst_n = 1'b1;
        cfg_rst_n = 1'b1;
      end
      1: begin
        realtime fall;

        rst_n = 1'b0;
        fall = $realtime;
        core_reset_state();
        wait_random_phase(20.0);
        cfg_rst_n = 1'b0;
        wait_random_phase(10.0);
        // rst_n stays low for its minimum of 16 cycles
        if ($realtime - fall < 16.0 * period_ns) #(16.0 * period_ns - ($realtime - fall));
        rst_n = 1'b1;
        #(8.0 * cfg_period_ns);
        cfg_rst_n = 1'b1;
      end
      2: begin
        cfg_rst_n = 1'b0;
        wait_random_phase(30.0);
        rst_n = 1'b0;
        core_reset_state();
        #(8.0 * cfg_period_ns);
        cfg_rst_n = 1'b1;
        wait_random_phase(10.0);
        rst_n = 1'b1;
      end
      default: begin
        cfg_rst_n = 1'b0;
        wait_random_phase(30.0);
        rst_n = 1'b0;
        core_reset_state();
        #(16.0 * period_ns);
        rst_n = 1'b1;
        #(8.0 * cfg_period_ns);
        cfg_rst_n = 1'b1;
      end
    endcase
  endtask

  task automatic run_reset_both();
    request_t request;
    logic [31:0] data;
    bit completed;
    logic [31:0] new_value;

    request_valid_percent = 90;
    result_ready_percent = 90;
    u_cache.set_timing(2, 30, 1, 90, 90);
    start_bench(seed % 2);
    for (int round = 0; round < 8; round++) begin
      configure(0);
      model.table_smooth();
      load_table();
      random_burst(stim.random_range(10, 25));
      repeat (stim.random_range(10, 150)) @(posedge clk);
      new_value = {16'd0, 16'(stim.next_random())};
      fork
        u_host.access(round % 2, tex_pitch_address(0), new_value, data, completed);
        begin
          u_host.wait_started();
          wait_random_phase(60.0);
          both_resets(round % 4);
        end
      join
      request = stim.box(stim.random_range(1, 6), stim.random_range(1, 6), stim.random_range(-9, 9),
                         stim.random_range(-9, 9), stim.random_range(0, 3), stim.random_code(), stim.random_code(),
                         stim.random_code(), stim.random_code());
      send_queue.push_back(request);
      sreq_valid = 1'b1;
      sreq_data = request;
      u_host.access(1'b0, REG_ID, 32'd0, data, completed);
      if (!completed || !allowed_read(data, ID_VALUE, ID_VALUE)) begin
        fail($sformatf("first read after both resets returned %h", data));
      end
      wait_idle();
      check_write_outcome(tex_pitch_address(0), 32'd0, (round % 2) ? new_value : 32'd0);
      check_register_idle(REG_RESULT_COUNT);
      check_register_idle(REG_STATUS);
    end
    configure(1);
    stim.table_random();
    load_table();
    random_burst(30);
    wait_idle();
    check_all_registers_idle();
  endtask

  // END OF RUN
  task automatic finish_run();
    wait_idle();
    finish_bench();
  endtask

  task automatic finish_bench();
    int total;
    string reason;

    repeat (10) @(posedge clk);
    total = errors + u_cache.errors + u_host.errors + u_check_creq0.errors + u_check_creq1.errors
            + u_check_creq2.errors + u_check_creq3.errors + u_check_sres.errors;
    if (total == 0 && u_cache.outstanding() != 0) begin
      fail($sformatf("%0d cache requests expected but never made", u_cache.outstanding()));
      total++;
    end
    $display("run %s: %0d requests, %0d results, %0d texel pairs, %0d weight words, %0d cycles",
             test_name, accepted, result_count, u_cache.texel_requests, u_cache.weight_requests, cycle);
    $display("run %s: texel pairs by lane %0d %0d %0d %0d", test_name, u_cache.lane_requests[0],
             u_cache.lane_requests[1], u_cache.lane_requests[2], u_cache.lane_requests[3]);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      reason = first_error;
      if (reason == "") reason = u_cache.first_error;
      if (reason == "") reason = u_host.first_error;
      if (reason == "") reason = "output stability";
      $display("BENCH FAIL: %0d errors, first: %s", total, reason);
    end
    $finish;
  endtask

  initial begin
    #(real'(time_limit_ns));
    fail($sformatf("watchdog: run %s still going at %0d ns", test_name, time_limit_ns));
    finish_bench();
  end

  initial begin
    model = new();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("latency=%d", cache_latency));
    stim = new(model, 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9));
    u_cache.attach(model, 32'h7F4A_7C15 ^ (32'(seed) * 32'h85EB_CA6B));
    u_cache.set_timing(cache_latency, cache_latency, 0, 100, 100);
    lane_enable = (test_name == "reset_core");
    if (!(test_name inside {"workload", "latency", "throughput", "unaligned", "random", "weights", "corner",
                             "reset_core", "reset_cfg", "reset_both"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_bench();
    end
    started = 1;
  end

  // One process a run keeps each run's code apart
  initial begin
    wait (started);
    if (test_name == "workload") begin
      run_workload();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "latency") begin
      run_latency();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "throughput") begin
      run_throughput();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "unaligned") begin
      run_unaligned();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "random") begin
      run_random();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "weights") begin
      run_weights();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "corner") begin
      run_corner();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_core") begin
      fork
        run_lane_alone();
      join_none
      run_reset_core();
      wait (lane_alone_done);
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_cfg") begin
      run_reset_cfg();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_both") begin
      run_reset_both();
      finish_run();
    end
  end

endmodule
