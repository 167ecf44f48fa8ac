// Directed case: an error result from every reciprocal record of every lane, each one alone against a cleared ERROR.
module error_records_case;
  import tfu_pkg::*;
  import tfu_model_pkg::*;
  import tfu_stimulus_pkg::*;

  localparam real CFG_PERIOD_NS = 10.0;
  localparam int RECORDS = 4;                        // reciprocal records of a lane
  localparam int ROUNDS = LANES * RECORDS;
  localparam int ZERO_PHASE = 63;                    // every tap 0
  localparam int NEGATIVE_PHASE = 62;                // vertical taps below 0
  localparam logic [31:0] STATUS_IDLE = 32'h2;
  localparam logic [31:0] STATUS_IDLE_ERROR = 32'h3;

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
  int error_results = 0;
  int lane_samples [LANES];                          // samples each lane has taken since the reset
  bit record_seen [LANES][RECORDS];                  // an error result came from this record

  function automatic void fail(string message);
    errors++;
    if (first_error == "") first_error = message;
    $display("ERROR RECORDS FAIL: cycle %0d: %s", cycle, message);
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
    fields_t fields;
    pair_addr_t addrs [$];

    fields = decode(request);
    if (fields.mode == MODE_WEIGHT_LOAD) begin
      model.load_weights();
      u_cache.expect_weight_load(model.weight_base);
    end else begin
      model.footprint(request, addrs);
      u_cache.expect_texels(addrs);
    end
    expected.push_back(model.expect_result(request));
  endfunction

  function automatic void check_result();
    result_t result;

    if (expected.size() == 0) begin
      fail($sformatf("result with tag %h and no request outstanding", sres_tag));
      return;
    end
    result = expected.pop_front();
    if (sres_tag !== result.tag || sres_data !== result.data) begin
      fail($sformatf("tag %h data %h, expected tag %h data %h (weight sum %0d)", sres_tag, sres_data, result.tag,
                     result.data, result.weight_sum));
    end
    if (result.error) error_results++;
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (rst_n === 1'b1) begin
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

  function automatic int lane_of(request_t request);
    pair_addr_t addrs [$];

    model.footprint(request, addrs);
    if (!u_cache.lane_of_pair.exists(addrs[0])) return -1;
    return u_cache.lane_of_pair[addrs[0]];
  endfunction

  // Zero sums from the all-zero phase and from a box whose two rows have no
  // coverage, a negative sum from the negative vertical phase
  function automatic request_t error_sample(int round, int y0);
    case (round % 3)
      0: return stim.polyphase(8, 8, ZERO_PHASE, ZERO_PHASE, 2 * round - 9, y0, round % 4);
      1: return stim.polyphase(7, 6, round, NEGATIVE_PHASE, 5 - round, y0, round % 4);
      default: return stim.box(16, 2, round - 4, y0, round % 4, 8'd255, 8'd255, 8'd0, 8'd0);
    endcase
  endfunction

  function automatic request_t filtered_sample(int round, int position, int y0);
    return stim.polyphase(8, 8, (7 * round + 11 * position) % 60, (5 * round + 3 * position) % 60,
                          3 * position - round, y0, (round + position) % 4);
  endfunction

  // REGISTER PORT
  task automatic register_write(logic [15:0] addr, logic [31:0] data);
    logic [31:0] unused;
    bit completed;

    u_host.access(1'b1, addr, data, unused, completed);
    if (!completed) fail($sformatf("write to %h cut off", addr));
    model.write_register(addr, data);
  endtask

  task automatic status_check(logic [31:0] value, string when);
    logic [31:0] data;
    bit completed;

    u_host.access(1'b0, REG_STATUS, 32'd0, data, completed);
    if (!completed) fail($sformatf("read of STATUS %s cut off", when));
    else if (data !== value) fail($sformatf("STATUS reads %h %s, expected %h", data, when, value));
  endtask

  task automatic configure();
    model.weight_base = model.table_base;
    register_write(REG_WEIGHT_BASE, {1'b0, model.weight_base});
    for (int tex = 0; tex < 4; tex++) begin
      register_write(REG_TEX_BASE0 + 16'(8 * tex), {1'b0, 31'h0200_0000 + 31'(tex * 31'h0010_0041)});
      register_write(REG_TEX_BASE0 + 16'(8 * tex + 4), {16'd0, 16'(120 + 7 * tex)});
    end
  endtask

  // RUN
  initial begin
    request_t round_samples [LANES];
    int lane;
    int error_record;
    int y0;

    model = new();
    stim = new(model, 32'h0E4B_0C5A);
    u_cache.attach(model, 32'h5EC0_4D17);
    foreach (lane_samples[index]) lane_samples[index] = 0;
    foreach (record_seen[index, slot]) record_seen[index][slot] = 0;

    // Both resets from time zero
    repeat (20) @(posedge clk);
    cfg_rst_n = 1'b1;
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    while (sreq_ready !== 1'b1) @(posedge clk);
    repeat (2) @(posedge cfg_clk);
    check_enable = 1'b1;

    // WEIGHT TABLE
    model.table_smooth();
    for (int tap = 0; tap < 16; tap++) begin
      model.set_tap(0, ZERO_PHASE, tap, 0);
      model.set_tap(1, ZERO_PHASE, tap, 0);
      model.set_tap(1, NEGATIVE_PHASE, tap, -1024 - (tap * 37) % 1024);
    end
    configure();
    send_queue.push_back(stim.weight_load());
    wait_idle(3000);
    status_check(STATUS_IDLE, "after the weight load");

    // ROUNDS
    // Four samples sent back to back go to lanes 0 to 3 in turn, because each
    // keeps its lane's walker context busy for longer than the next takes to
    // reach dispatch. Every round thus moves each lane one record on, and the
    // error sample in lane r / 4 of round r lands in every record of every
    // lane once. ERROR is cleared before each round, so only that record's
    // error flag can set it.
    y0 = -40;
    for (int round = 0; round < ROUNDS; round++) begin
      register_write(REG_STATUS, 32'd1);
      status_check(STATUS_IDLE, $sformatf("before round %0d", round));
      for (int position = 0; position < LANES; position++) begin
        if (position == round / RECORDS) round_samples[position] = error_sample(round, y0);
        else round_samples[position] = filtered_sample(round, position, y0);
        send_queue.push_back(round_samples[position]);
        y0 += 9;                                     // footprints apart, so the cache names each one's lane
      end
      wait_idle(2000);

      error_record = -1;
      for (int position = 0; position < LANES; position++) begin
        lane = lane_of(round_samples[position]);
        if (lane != position) begin
          fail($sformatf("round %0d: sample %0d went to lane %0d", round, position, lane));
        end else begin
          if (position == round / RECORDS) begin
            error_record = lane_samples[lane] % RECORDS;
            record_seen[lane][error_record] = 1;
          end
          lane_samples[lane]++;
        end
      end
      status_check(STATUS_IDLE_ERROR, $sformatf("after round %0d, error in lane %0d record %0d", round,
                                                 round / RECORDS, error_record));
    end

    // Every record of every lane gave one error result
    if (error_results != ROUNDS) fail($sformatf("%0d error results, not %0d", error_results, ROUNDS));
    for (int index = 0; index < LANES; index++) begin
      for (int slot = 0; slot < RECORDS; slot++) begin
        if (!record_seen[index][slot]) fail($sformatf("no error result from lane %0d record %0d", index, slot));
      end
    end
    $display("error_records: %0d rounds, %0d error results, lane samples %0d %0d %0d %0d", ROUNDS, error_results,
             lane_samples[0], lane_samples[1], lane_samples[2], lane_samples[3]);

    // Failures that the bench modules counted
    errors += u_cache.errors + u_host.errors + u_check_sres.errors;
    errors += g_check[0].u_check_creq.errors + g_check[1].u_check_creq.errors + g_check[2].u_check_creq.errors
            + g_check[3].u_check_creq.errors;
    if (first_error == "") first_error = u_cache.first_error;
    if (first_error == "") first_error = u_host.first_error;
    if (first_error == "") first_error = u_check_sres.first_error;
    if (errors == 0) begin
      $display("ERROR RECORDS PASS: %0d error results, one from each record of each lane", error_results);
      $finish;
    end else begin
      $display("ERROR RECORDS FAIL: %0d errors, first: %s", errors, first_error);
      $fatal(1, "error records case failed");
    end
  end

  initial begin
    #200000;
    $display("ERROR RECORDS FAIL: watchdog at cycle %0d, %0d results outstanding", cycle, expected.size());
    $fatal(1, "watchdog");
  end

endmodule
