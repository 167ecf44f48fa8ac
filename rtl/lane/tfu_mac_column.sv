// One channel of one texel times its 2D weight, as three registered partial products.
module tfu_mac_column
  import tfu_pkg::*;
(
  input  logic                          clk,
  input  logic                          scan_en,
  input  logic                          weight_load,     // cycle before enable
  input  logic signed [WEIGHT_2D_W-1:0] weight_in,
  input  logic                          enable,
  input  logic signed [CHANNEL_W-1:0]   channel,
  output logic signed [CHANNEL_W+6:0]   product [3]      // channel x weight[6p+5:6p]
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
  // The weight is cut into three 6-bit parts to keep each product short.
  logic signed [6:0]  weight_part [3];
  logic               column_clk;

  assign weight_part[0] = {1'b0, weight[5:0]};
  assign weight_part[1] = {1'b0, weight[11:6]};
  assign weight_part[2] = {weight[WEIGHT_2D_W-1], weight[WEIGHT_2D_W-1:12]};

  tfu_clock_gate u_gate_column (
    .clk(clk),
    .enable(enable),
    .test_enable(scan_en),
    .gated_clk(column_clk)
  );

  always_ff @(posedge column_clk) begin
    if (enable) begin
      for (int part = 0; part < 3; part++) begin
        product[part] <= channel * weight_part[part];
      end
    end
  end

endmodule
