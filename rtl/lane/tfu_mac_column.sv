// One channel of one texel times its 2D weight, as two registered partial products.
module tfu_mac_column
  import tfu_pkg::*;
(
  input  logic                          clk,
  input  logic                          scan_en,
  input  logic                          weight_load,     // cycle before enable
  input  logic signed [WEIGHT_2D_W-1:0] weight_in,
  input  logic                          enable,
  input  logic signed [CHANNEL_W-1:0]   channel,
  output logic signed [CHANNEL_W+8:0]   product_high,    // channel x weight[17:9]
  output logic signed [CHANNEL_W+8:0]   product_low      // channel x weight[8:0]
);

  // WEIGHT REGISTER
  // Each column holds its own copy of the weight to keep its fanout small.
  logic signed [WEIGHT_2D_W-1:0] weight;
  logic                          weight_clk;

  tfu_clock_gate u_gate_weight (
    .clk(clk),
    .enable(weight_load),
    .test_enable(scan_en),
    .gated_clk(weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    if (weight_load) begin
      weight <= weight_in;
    end
  end

  // PARTIAL PRODUCTS
  logic signed [9:0]  weight_low;                        // low nine bits, unsigned
  logic signed [8:0]  weight_high;
  logic               column_clk;

  assign weight_low = {1'b0, weight[8:0]};
  assign weight_high = weight[WEIGHT_2D_W-1:9];

  tfu_clock_gate u_gate_column (
    .clk(clk),
    .enable(enable),
    .test_enable(scan_en),
    .gated_clk(column_clk)
  );

  always_ff @(posedge column_clk) begin
    if (enable) begin
      product_high <= channel * weight_high;
      product_low <= channel * weight_low;
    end
  end

endmodule
