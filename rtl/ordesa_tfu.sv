// Sampler top: request intake, walker, cache ports, return crossbar, reorder buffer and four lanes.
module ordesa_tfu
  import tfu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  cfg_clk,
  input  logic                  cfg_rst_n,

  // SAMPLE REQUESTS
  input  logic                  sreq_valid,
  output logic                  sreq_ready,
  input  logic [REQ_W-1:0]      sreq_data,

  // RESULTS
  output logic                  sres_valid,
  input  logic                  sres_ready,
  output logic [RES_W-1:0]      sres_data,
  output logic [RTAG_W-1:0]     sres_tag,

  // CACHE REQUESTS
  output logic                  creq0_valid,
  input  logic                  creq0_ready,
  output logic [ADDR_W-1:0]     creq0_addr,
  output logic [CTAG_W-1:0]     creq0_tag,
  output logic                  creq1_valid,
  input  logic                  creq1_ready,
  output logic [ADDR_W-1:0]     creq1_addr,
  output logic [CTAG_W-1:0]     creq1_tag,
  output logic                  creq2_valid,
  input  logic                  creq2_ready,
  output logic [ADDR_W-1:0]     creq2_addr,
  output logic [CTAG_W-1:0]     creq2_tag,
  output logic                  creq3_valid,
  input  logic                  creq3_ready,
  output logic [ADDR_W-1:0]     creq3_addr,
  output logic [CTAG_W-1:0]     creq3_tag,

  // CACHE RETURNS
  input  logic                  cret0_valid,
  output logic                  cret0_ready,
  input  logic [CDATA_W-1:0]    cret0_data,
  input  logic [CTAG_W-1:0]     cret0_tag,
  input  logic                  cret1_valid,
  output logic                  cret1_ready,
  input  logic [CDATA_W-1:0]    cret1_data,
  input  logic [CTAG_W-1:0]     cret1_tag,
  input  logic                  cret2_valid,
  output logic                  cret2_ready,
  input  logic [CDATA_W-1:0]    cret2_data,
  input  logic [CTAG_W-1:0]     cret2_tag,
  input  logic                  cret3_valid,
  output logic                  cret3_ready,
  input  logic [CDATA_W-1:0]    cret3_data,
  input  logic [CTAG_W-1:0]     cret3_tag,

  // REGISTER PORT
  input  logic                  cfg_req,
  input  logic                  cfg_we,
  input  logic [15:0]           cfg_addr,
  input  logic [31:0]           cfg_wdata,
  output logic                  cfg_ack,
  output logic [31:0]           cfg_rdata,

  // SCAN
  input  logic                  scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

endmodule
