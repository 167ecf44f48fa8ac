// Channel sums times the reciprocal, aligned to Q20.16 with a sticky bit and clamped.
module tfu_normalize
  import tfu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // SAMPLE ENTERING NORMALIZATION
  input  logic                      start,
  input  logic signed [SUM_W-1:0]   sum [4],
  input  logic [RECIP_W-1:0]        reciprocal,
  input  logic [4:0]                exponent,
  input  logic                      error,
  input  logic [ROB_W-1:0]          slot,

  // NORMALIZED CHANNELS
  output logic                      norm_valid,
  output logic signed [NORM_W-1:0]  norm [4],
  output logic                      norm_error,
  output logic [ROB_W-1:0]          norm_slot
);

  localparam int CHANNELS = 4;
  localparam int PART_W = SUM_W + 10;                      // sum x 10-bit signed part
  localparam int FULL_W = SUM_W + RECIP_W;
  localparam int SHIFTED_W = FULL_W - 8;
  localparam logic signed [NORM_W-1:0] NORM_MAX = {1'b0, {(NORM_W-1){1'b1}}};
  localparam logic signed [NORM_W-1:0] NORM_MIN = {1'b1, {(NORM_W-1){1'b0}}};

  // PARTIAL PRODUCTS
  // The reciprocal is cut into bytes [7:0] and [15:8] and the rest [24:16].
  logic signed [9:0]         reciprocal_part [3];
  logic                      partial_valid;
  logic                      partial_clk;
  logic signed [PART_W-1:0]  partial [CHANNELS][3];
  logic [4:0]                partial_exponent;
  logic                      partial_error;
  logic [ROB_W-1:0]          partial_slot;

  assign reciprocal_part[0] = {2'b00, reciprocal[7:0]};
  assign reciprocal_part[1] = {2'b00, reciprocal[15:8]};
  assign reciprocal_part[2] = {1'b0, reciprocal[RECIP_W-1:16]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= start;
    end
  end

  tfu_clock_gate u_gate_partial (
    .clk(clk),
    .enable(start),
    .test_enable(scan_en),
    .gated_clk(partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    if (start) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        for (int part = 0; part < 3; part++) begin
          partial[channel][part] <= sum[channel] * reciprocal_part[part];
        end
      end
      partial_exponent <= exponent;
      partial_error <= error;
      partial_slot <= slot;
    end
  end

  // FULL PRODUCT
  logic                     product_valid;
  logic                     product_clk;
  logic signed [FULL_W-1:0] product [CHANNELS];
  logic [4:0]               product_exponent;
  logic                     product_error;
  logic [ROB_W-1:0]         product_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= partial_valid;
    end
  end

  tfu_clock_gate u_gate_product (
    .clk(clk),
    .enable(partial_valid),
    .test_enable(scan_en),
    .gated_clk(product_clk)
  );

  always_ff @(posedge product_clk) begin
    if (partial_valid) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        product[channel] <= (FULL_W'(partial[channel][2]) <<< 16)
                          + (FULL_W'(partial[channel][1]) <<< 8)
                          + FULL_W'(partial[channel][0]);
      end
      product_exponent <= partial_exponent;
      product_error <= partial_error;
      product_slot <= partial_slot;
    end
  end

  // ALIGN, JAM AND CLAMP
  // The fixed 8 of the shift by exponent + 8 is taken by wiring and the rest
  // by a shifter. Every bit shifted out is ORed into bit 0.
  logic [SHIFTED_W-1:0]         low_mask;
  logic signed [NORM_W-1:0]     aligned [CHANNELS];

  assign low_mask = ~({SHIFTED_W{1'b1}} << product_exponent);

  always_comb begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      logic signed [SHIFTED_W-1:0] coarse;
      logic signed [SHIFTED_W-1:0] shifted;
      logic                        sticky;
      coarse = product[channel][FULL_W-1:8];
      shifted = coarse >>> product_exponent;
      sticky = (|product[channel][7:0]) || (|(coarse & low_mask));
      if (!shifted[SHIFTED_W-1] && (shifted[SHIFTED_W-2:NORM_W-1] != '0)) begin
        aligned[channel] = NORM_MAX;
      end else if (shifted[SHIFTED_W-1] && (shifted[SHIFTED_W-2:NORM_W-1] != '1)) begin
        aligned[channel] = NORM_MIN;
      end else begin
        aligned[channel] = {shifted[NORM_W-1:1], shifted[0] || sticky};
      end
    end
  end

  // NORMALIZED REGISTER
  logic norm_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      norm_valid <= 1'b0;
    end else begin
      norm_valid <= product_valid;
    end
  end

  tfu_clock_gate u_gate_norm (
    .clk(clk),
    .enable(product_valid),
    .test_enable(scan_en),
    .gated_clk(norm_clk)
  );

  always_ff @(posedge norm_clk) begin
    if (product_valid) begin
      norm <= aligned;
      norm_error <= product_error;
      norm_slot <= product_slot;
    end
  end

endmodule
