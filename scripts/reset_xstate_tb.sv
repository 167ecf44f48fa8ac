// Four-state check that no control output is unknown once the resets have settled.
module reset_xstate_tb;
  import tfu_pkg::*;

  localparam real PERIOD_NS = 0.943;
  localparam real CFG_PERIOD_NS = 10.0;
  localparam int CACHE_LATENCY = 3;
  localparam int SETTLE_EDGES = 3;                   // ports close from the third edge of a reset
  localparam int SAMPLES = 6;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  logic sreq_valid = 1'b0;
  wire sreq_ready;
  logic [REQ_W-1:0] sreq_data = '0;
  wire sres_valid;
  logic sres_ready = 1'b1;
  wire [RES_W-1:0] sres_data;
  wire [RTAG_W-1:0] sres_tag;
  wire [PORTS-1:0] creq_valid;
  logic [PORTS-1:0] creq_ready = '1;
  wire [PORTS-1:0][ADDR_W-1:0] creq_addr;
  wire [PORTS-1:0][CTAG_W-1:0] creq_tag;
  logic [PORTS-1:0] cret_valid = '0;
  wire [PORTS-1:0] cret_ready;
  logic [PORTS-1:0][CDATA_W-1:0] cret_data = '0;
  logic [PORTS-1:0][CTAG_W-1:0] cret_tag = '0;
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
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

  int errors = 0;
  int core_edges = 0;
  int unknown_before = 0;                            // edges before settling with an unknown output
  int cfg_edges = 0;
  int requests_sent = 0;
  int results = 0;
  int fetches = 0;
  logic [RTAG_W-1:0] tags [$];

  function automatic void fail(string message);
    errors++;
    if (errors <= 10) $display("XSTATE FAIL: %0t: %s", $time, message);
  endfunction

  // CLOCKS
  always #(PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #1.7;
    forever #(CFG_PERIOD_NS / 2.0) cfg_clk = ~cfg_clk;
  end

  // CONTROL OUTPUTS
  // Read between edges, from the settling edge of each domain's reset on
  always @(posedge clk) core_edges++;
  always @(posedge cfg_clk) cfg_edges++;

  always @(negedge clk) begin
    if (core_edges < SETTLE_EDGES && $isunknown({sreq_ready, sres_valid, creq_valid, cret_ready})) begin
      unknown_before++;
    end
    if (core_edges >= SETTLE_EDGES) begin
      if ($isunknown({sreq_ready, sres_valid, creq_valid, cret_ready})) begin
        fail($sformatf("clk edge %0d: sreq_ready %b sres_valid %b creq_valid %b cret_ready %b",
                       core_edges, sreq_ready, sres_valid, creq_valid, cret_ready));
      end
      if ($isunknown(scan_out)) fail($sformatf("clk edge %0d: scan_out %b", core_edges, scan_out));
      for (int port = 0; port < PORTS; port++) begin
        if (creq_valid[port] === 1'b1 && $isunknown({creq_addr[port], creq_tag[port]})) begin
          fail($sformatf("clk edge %0d: creq%0d address %h tag %h while valid", core_edges, port, creq_addr[port],
                         creq_tag[port]));
        end
      end
      if (sres_valid === 1'b1 && $isunknown(sres_tag)) fail($sformatf("clk edge %0d: sres_tag %h", core_edges, sres_tag));
    end
  end

  always @(negedge cfg_clk) begin
    if (cfg_edges >= SETTLE_EDGES && $isunknown(cfg_ack)) begin
      fail($sformatf("cfg_clk edge %0d: cfg_ack %b", cfg_edges, cfg_ack));
    end
  end

  // CACHE
  // Each port returns its requests in order, CACHE_LATENCY cycles after the request.
  logic [CTAG_W-1:0] pending_tag [PORTS][$];
  logic [ADDR_W-1:0] pending_addr [PORTS][$];
  int pending_due [PORTS][$];

  always @(posedge clk) begin
    logic [ADDR_W-1:0] addr;

    for (int port = 0; port < PORTS; port++) begin
      if (cret_valid[port] && cret_ready[port] === 1'b1) cret_valid[port] <= 1'b0;
      if (creq_valid[port] === 1'b1 && creq_ready[port]) begin
        pending_tag[port].push_back(creq_tag[port]);
        pending_addr[port].push_back(creq_addr[port]);
        pending_due[port].push_back(core_edges + CACHE_LATENCY);
        fetches++;
      end
      if ((!cret_valid[port] || cret_ready[port] === 1'b1) && pending_due[port].size() > 0
          && pending_due[port][0] <= core_edges) begin
        cret_valid[port] <= 1'b1;
        addr = pending_addr[port].pop_front();
        cret_tag[port] <= pending_tag[port].pop_front();
        cret_data[port] <= {8{addr[15:0] & 16'h0FFF}};
        void'(pending_due[port].pop_front());
      end
    end
  end

  // SHADER CORE
  always @(posedge clk) begin
    if (sres_valid === 1'b1 && sres_ready) begin
      results++;
      if (tags.size() == 0) fail($sformatf("result with tag %h and no request", sres_tag));
      else if (sres_tag !== tags.pop_front()) fail($sformatf("result with tag %h out of order", sres_tag));
    end
  end

  task automatic send(logic [1:0] mode, int width, int height, int x0, int y0);
    logic [REQ_W-1:0] request;

    request = '0;
    request[REQ_TAG_LSB +: 8] = 8'(8'h40 + requests_sent);
    request[REQ_MODE_LSB +: 2] = mode;
    request[REQ_WIDTH_LSB +: 4] = 4'(width - 1);
    request[REQ_HEIGHT_LSB +: 4] = 4'(height - 1);
    request[REQ_X0_LSB +: 16] = 16'(x0);
    request[REQ_Y0_LSB +: 16] = 16'(y0);
    request[REQ_COV_LEFT_LSB +: 32] = 32'hFF80_C0FF;
    @(negedge clk);
    sreq_valid = 1'b1;
    sreq_data = request;
    @(posedge clk);
    while (sreq_ready !== 1'b1) @(posedge clk);
    tags.push_back(request[REQ_TAG_LSB +: 8]);
    requests_sent++;
    @(negedge clk);
    sreq_valid = 1'b0;
  endtask

  // REGISTER PORT
  task automatic access(bit write, logic [15:0] addr, logic [31:0] data, output logic [31:0] read_data);
    int waited;

    @(posedge cfg_clk);
    cfg_req <= 1'b1;
    cfg_we <= write;
    cfg_addr <= addr;
    cfg_wdata <= data;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < 200);
    if (cfg_ack !== 1'b1) fail($sformatf("no cfg_ack for %h", addr));
    read_data = cfg_rdata;
    cfg_req <= 1'b0;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (cfg_ack !== 1'b0 && waited < 200);
  endtask

  // RUN
  initial begin
    logic [31:0] data;
    int waited;

    // Both resets from time zero, longer than their minimum
    repeat (24) @(posedge clk);
    rst_n = 1'b1;
    repeat (10) @(posedge cfg_clk);
    cfg_rst_n = 1'b1;

    access(1'b0, REG_ID, 32'd0, data);
    if (data !== ID_VALUE) fail($sformatf("ID reads %h", data));
    access(1'b1, REG_TEX_BASE0 + 16'd4, 32'd40, data);
    send(MODE_BOX, 4, 2, 0, 0);
    send(MODE_BOX, 3, 3, -3, 1);
    send(MODE_RESERVED, 1, 1, 0, 0);
    send(MODE_BOX, 1, 1, 5, 2);
    send(MODE_BOX, 8, 1, 7, 0);
    send(MODE_BOX, 2, 4, 2, -1);
    waited = 0;
    while (results < SAMPLES && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    access(1'b0, REG_RESULT_COUNT, 32'd0, data);
    if (data !== 32'(SAMPLES)) fail($sformatf("RESULT_COUNT reads %h", data));
    if (results != SAMPLES) fail($sformatf("%0d results of %0d", results, SAMPLES));
    repeat (20) @(posedge clk);

    // A start with every output known would make the check empty
    if (unknown_before == 0) fail("no output was unknown before the reset settled, so the start was not unknown");
    $display("xstate: %0d edges with unknown outputs before settling", unknown_before);
    $display("xstate: %0d requests, %0d results, %0d cache fetches, %0d clk edges checked", requests_sent, results,
             fetches, core_edges - SETTLE_EDGES + 1);
    if (errors == 0) $display("XSTATE PASS");
    else begin
      $display("XSTATE FAIL: %0d errors", errors);
      $error("unknown control outputs");
    end
    $finish;
  end

  initial begin
    #100000;
    $display("XSTATE FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
