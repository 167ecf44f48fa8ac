// Register port with its clock gate against the release's.
module tfu_config_miter (
  input  logic        cfg_clk,
  input  logic        scan_en,
  input  logic        rst_n,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  input  logic        acknowledge,
  input  logic [31:0] read_data,
  input  logic        core_open
);

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic        ack;
    logic [31:0] cfg_rdata;
    logic        request_level;
    logic [15:2] access_addr;
    logic        access_write;
    logic [31:0] access_wdata;

    tfu_config #(
      .LOW_POWER(copy == 1)
    ) u_config (.*);
  end

  // OUTPUTS
  `define OUTPUTS(copy) {g_copy[copy].ack, g_copy[copy].cfg_rdata, g_copy[copy].request_level, \
    g_copy[copy].access_addr, g_copy[copy].access_write, g_copy[copy].access_wdata}

  always_comb begin
    outputs_equal: assert (`OUTPUTS(0) == `OUTPUTS(1));
  end

  `undef OUTPUTS

  // REGISTER CLOCK GATES
  tfu_register_check #(
    .WIDTH(32 + 14 + 1 + 32)
  ) u_check_holding (
    .clk(cfg_clk),
    .release_value({g_copy[0].cfg_rdata, g_copy[0].access_addr, g_copy[0].access_write, g_copy[0].access_wdata}),
    .revision_value({g_copy[1].cfg_rdata, g_copy[1].access_addr, g_copy[1].access_write, g_copy[1].access_wdata}),
    .gated_clk(g_copy[1].u_config.holding_clk)
  );

endmodule
