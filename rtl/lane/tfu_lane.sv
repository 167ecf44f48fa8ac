// Filter lane: texel FIFO, weight banks, multiplier columns and normalization.
module tfu_lane
  import tfu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // TEXEL AND WEIGHT RETURNS
  input  logic                  ret_valid,
  input  logic                  ret_weight,
  input  logic [7:0]            ret_tag,
  input  logic [CDATA_W-1:0]    ret_data,

  // DESCRIPTORS
  input  logic                  dsc_valid,
  input  logic [TFU_DSC_W-1:0]  dsc_data,
  output logic                  dsc_credit,

  // RESULTS
  output logic                  res_valid,
  output logic [ROB_W-1:0]      res_slot,
  output logic [RES_W-1:0]      res_data,
  output logic                  res_error,
  input  logic                  res_credit,

  // FIFO CREDITS
  output logic                  crd_return,

  // SCAN
  input  logic                  scan_en,
  input  logic [LANE_SCAN_CHAINS-1:0] scan_in,
  output logic [LANE_SCAN_CHAINS-1:0] scan_out
);

endmodule
