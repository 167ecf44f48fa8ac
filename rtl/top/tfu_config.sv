// Register port in the cfg_clk domain: port registers, holding registers and handshake.
module tfu_config #(
  parameter bit LOW_POWER = 1'b0                 // gates the holding registers' clock
) (
  input  logic        cfg_clk,
  input  logic        scan_en,
  input  logic        rst_n,

  // REGISTER PORT
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        ack,                            // gated at the port
  output logic [31:0] cfg_rdata,

  // CROSSING TO THE CORE
  output logic        request_level,
  output logic [15:2] access_addr,
  output logic        access_write,
  output logic [31:0] access_wdata,
  input  logic        acknowledge,                    // core clock domain
  input  logic [31:0] read_data,                      // core clock domain, stable while acknowledged
  input  logic        core_open                       // core clock domain
);

  logic        req_in;
  logic        we_in;
  logic [15:2] addr_in;
  logic [31:0] wdata_in;
  logic        acknowledge_sync;
  logic        core_ready;
  logic        armed;
  logic        running;
  logic        start;
  logic        holding_clk;

  // PORT REGISTERS
  always_ff @(posedge cfg_clk) begin
    req_in <= cfg_req;
    we_in <= cfg_we;
    addr_in <= cfg_addr[15:2];
    wdata_in <= cfg_wdata;
  end

  // SYNCHRONIZERS
  tfu_sync u_acknowledge_sync (
    .clk(cfg_clk),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  tfu_sync u_core_ready_sync (
    .clk(cfg_clk),
    .d(core_open),
    .q(core_ready)
  );

  // HANDSHAKE
  // An access starts only after cfg_req was seen low since the last reset began, so a
  // request held across a reset of this side alone is never performed twice. The host
  // may raise cfg_req before the reset pipeline has released, so the low level is
  // looked for from the first reset cycle on.
  assign start = req_in && armed && !acknowledge_sync && core_ready && !request_level && !ack;

  always_ff @(posedge cfg_clk) begin
    running <= rst_n;
    if (!rst_n && running) begin
      armed <= !req_in;
    end else if (!req_in) begin
      armed <= 1'b1;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      request_level <= 1'b0;
      ack <= 1'b0;
    end else begin
      if (start) begin
        request_level <= 1'b1;
      end else if (request_level && acknowledge_sync) begin
        request_level <= 1'b0;
      end
      if (request_level && acknowledge_sync) begin
        ack <= 1'b1;
      end else if (!req_in) begin
        ack <= 1'b0;
      end
    end
  end

  // HOLDING REGISTERS
  // No reset, so a reset of either side never turns a held access into another one.
  if (LOW_POWER) begin : g_holding_gate
    tfu_clock_gate u_gate (
      .clk(cfg_clk),
      .enable(start || (request_level && acknowledge_sync)),
      .test_enable(scan_en),
      .gated_clk(holding_clk)
    );
  end else begin : g_holding_free
    assign holding_clk = cfg_clk;
  end

  always_ff @(posedge holding_clk) begin
    if (start) begin
      access_addr <= addr_in;
      access_write <= we_in;
      access_wdata <= wdata_in;
    end
  end

  always_ff @(posedge holding_clk) begin
    if (request_level && acknowledge_sync && !access_write) begin
      cfg_rdata <= read_data;
    end
  end

endmodule
