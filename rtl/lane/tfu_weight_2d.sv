// Two-dimensional weights of one texel pair, polyphase or box.
module tfu_weight_2d
  import tfu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // PAIR FROM THE SEQUENCER, ONE CYCLE BEFORE THE BANK WORDS
  input  logic                          pair_valid,
  input  logic                          pair_box,
  input  logic                          pair_first,
  input  logic                          pair_last,
  input  logic [ROB_W-1:0]              pair_slot,
  input  logic [1:0]                    pair_tap0,          // texel 0 tap within its word
  input  logic [1:0]                    pair_tap1,
  input  logic                          pair_tap0_previous, // texel 0 tap lies in the previous word
  input  logic [1:0]                    pair_row_tap,
  input  logic                          pair_inside0,
  input  logic                          pair_inside1,
  input  logic [8:0]                    pair_cover0,        // 1/256 units, 0 to 256
  input  logic [8:0]                    pair_cover1,
  input  logic [8:0]                    pair_row_cover,

  // BANK WORDS
  input  logic [TEXEL_W-1:0]            horizontal_word,
  input  logic [TEXEL_W-1:0]            vertical_word,

  // 2D WEIGHTS
  output logic                          weight_valid,
  output logic                          weight_first,
  output logic                          weight_last,
  output logic [ROB_W-1:0]              weight_slot,
  output logic signed [WEIGHT_2D_W-1:0] weight0,
  output logic signed [WEIGHT_2D_W-1:0] weight1
);

  localparam int WEIGHT_FRAC = 14;
  localparam int HALF_W = WEIGHT_W + 8;                      // 16 x 8 partial product
  localparam int FULL_W = 2 * WEIGHT_W;
  localparam int TEXELS = LANE_COLUMNS / 4;                 // texels a cycle into the columns

  // TAP STAGE
  logic            tap_valid;
  logic            tap_clk;
  logic            tap_box;
  logic            tap_first;
  logic            tap_last;
  logic [ROB_W-1:0] tap_slot;
  logic [1:0]      tap0;
  logic [1:0]      tap1;
  logic            tap0_previous;
  logic [1:0]      row_tap;
  logic            inside0;
  logic            inside1;
  logic [8:0]      cover0;
  logic [8:0]      cover1;
  logic [8:0]      row_cover;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_valid <= 1'b0;
    end else begin
      tap_valid <= pair_valid;
    end
  end

  tfu_clock_gate u_gate_tap (
    .clk(clk),
    .enable(pair_valid),
    .test_enable(scan_en),
    .gated_clk(tap_clk)
  );

  always_ff @(posedge tap_clk) begin
    if (pair_valid) begin
      tap_box <= pair_box;
      tap_first <= pair_first;
      tap_last <= pair_last;
      tap_slot <= pair_slot;
      tap0 <= pair_tap0;
      tap1 <= pair_tap1;
      tap0_previous <= pair_tap0_previous;
      row_tap <= pair_row_tap;
      inside0 <= pair_inside0;
      inside1 <= pair_inside1;
      cover0 <= pair_cover0;
      cover1 <= pair_cover1;
      row_cover <= pair_row_cover;
    end
  end

  // TAP SELECTION
  // A pair of an odd-x0 footprint can straddle two horizontal words, so the
  // word of the previous pair in the row is kept for texel 0.
  logic [TEXEL_W-1:0]          previous_word;
  logic [TEXEL_W-1:0]          word0;
  logic signed [WEIGHT_W-1:0]  tap_weight0;
  logic signed [WEIGHT_W-1:0]  tap_weight1;
  logic signed [WEIGHT_W-1:0]  row_weight;
  logic signed [WEIGHT_W-1:0]  operand0;
  logic signed [WEIGHT_W-1:0]  operand1;
  logic signed [WEIGHT_W-1:0]  row_operand;

  assign word0 = tap0_previous ? previous_word : horizontal_word;
  assign tap_weight0 = word0[WEIGHT_W*tap0 +: WEIGHT_W];
  assign tap_weight1 = horizontal_word[WEIGHT_W*tap1 +: WEIGHT_W];
  assign row_weight = vertical_word[WEIGHT_W*row_tap +: WEIGHT_W];

  // Box coverage enters the same multiplier in Q1.14, cover x 64.
  always_comb begin
    if (!inside0) begin
      operand0 = '0;
    end else if (tap_box) begin
      operand0 = {1'b0, cover0, 6'b0};
    end else begin
      operand0 = tap_weight0;
    end
    if (!inside1) begin
      operand1 = '0;
    end else if (tap_box) begin
      operand1 = {1'b0, cover1, 6'b0};
    end else begin
      operand1 = tap_weight1;
    end
    if (tap_box) begin
      row_operand = {1'b0, row_cover, 6'b0};
    end else begin
      row_operand = row_weight;
    end
  end

  // OPERAND STAGE
  logic                        operand_valid;
  logic                        operand_clk;
  logic                        operand_first;
  logic                        operand_last;
  logic [ROB_W-1:0]            operand_slot;
  logic signed [WEIGHT_W-1:0]  horizontal0;
  logic signed [WEIGHT_W-1:0]  horizontal1;
  logic signed [WEIGHT_W-1:0]  vertical;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= tap_valid;
    end
  end

  tfu_clock_gate u_gate_operand (
    .clk(clk),
    .enable(tap_valid),
    .test_enable(scan_en),
    .gated_clk(operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    if (tap_valid) begin
      operand_first <= tap_first;
      operand_last <= tap_last;
      operand_slot <= tap_slot;
      horizontal0 <= operand0;
      horizontal1 <= operand1;
      vertical <= row_operand;
    end
  end

  always_ff @(posedge operand_clk) begin
    if (tap_valid && !tap_box) begin
      previous_word <= horizontal_word;
    end
  end

  // PARTIAL PRODUCTS
  logic signed [8:0]         vertical_low;               // low byte, unsigned
  logic signed [7:0]         vertical_high;

  assign vertical_low = {1'b0, vertical[7:0]};
  assign vertical_high = vertical[WEIGHT_W-1:8];

  localparam logic signed [FULL_W-1:0] HALF_LSB = FULL_W'(1) <<< (WEIGHT_FRAC - 1);

  if (TEXELS == 2) begin : g_pair_weights
    logic signed [HALF_W-1:0]  partial0_low;
    logic signed [HALF_W-1:0]  partial0_high;
    logic signed [HALF_W-1:0]  partial1_low;
    logic signed [HALF_W-1:0]  partial1_high;

    assign partial0_low = horizontal0 * vertical_low;
    assign partial0_high = horizontal0 * vertical_high;
    assign partial1_low = horizontal1 * vertical_low;
    assign partial1_high = horizontal1 * vertical_high;

    // PRODUCT STAGE
    logic                      product_clk;
    logic signed [HALF_W-1:0]  product0_low;
    logic signed [HALF_W-1:0]  product0_high;
    logic signed [HALF_W-1:0]  product1_low;
    logic signed [HALF_W-1:0]  product1_high;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        weight_valid <= 1'b0;
      end else begin
        weight_valid <= operand_valid;
      end
    end

    tfu_clock_gate u_gate_product (
      .clk(clk),
      .enable(operand_valid),
      .test_enable(scan_en),
      .gated_clk(product_clk)
    );

    always_ff @(posedge product_clk) begin
      if (operand_valid) begin
        weight_first <= operand_first;
        weight_last <= operand_last;
        weight_slot <= operand_slot;
        product0_low <= partial0_low;
        product0_high <= partial0_high;
        product1_low <= partial1_low;
        product1_high <= partial1_high;
      end
    end

    // ROUNDED Q4.14 WEIGHTS
    logic signed [FULL_W-1:0] full0;
    logic signed [FULL_W-1:0] full1;

    assign full0 = (FULL_W'(product0_high) <<< 8) + FULL_W'(product0_low) + HALF_LSB;
    assign full1 = (FULL_W'(product1_high) <<< 8) + FULL_W'(product1_low) + HALF_LSB;
    assign weight0 = WEIGHT_2D_W'(full0 >>> WEIGHT_FRAC);
    assign weight1 = WEIGHT_2D_W'(full1 >>> WEIGHT_FRAC);
  end else begin : g_texel_weights
    // One multiplier takes texel 0 in the cycle after the operands are loaded
    // and texel 1 in the next. Texel 0's weight waits in a register for the
    // pair to leave together.
    logic                      operand_second;
    logic signed [WEIGHT_W-1:0] horizontal;
    logic signed [HALF_W-1:0]  partial_low;
    logic signed [HALF_W-1:0]  partial_high;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        operand_second <= 1'b0;
        weight_valid <= 1'b0;
      end else begin
        operand_second <= operand_valid;
        weight_valid <= operand_second;
      end
    end

    assign horizontal = operand_second ? horizontal1 : horizontal0;
    assign partial_low = horizontal * vertical_low;
    assign partial_high = horizontal * vertical_high;

    // PRODUCT STAGE
    logic                      product_clk;
    logic                      product_load;
    logic signed [HALF_W-1:0]  product_low;
    logic signed [HALF_W-1:0]  product_high;

    assign product_load = operand_valid || operand_second;

    tfu_clock_gate u_gate_product (
      .clk(clk),
      .enable(product_load),
      .test_enable(scan_en),
      .gated_clk(product_clk)
    );

    always_ff @(posedge product_clk) begin
      if (product_load) begin
        product_low <= partial_low;
        product_high <= partial_high;
      end
    end

    // ROUNDED Q4.14 WEIGHTS
    logic signed [FULL_W-1:0]      full;
    logic signed [WEIGHT_2D_W-1:0] rounded;
    logic                          held_clk;

    assign full = (FULL_W'(product_high) <<< 8) + FULL_W'(product_low) + HALF_LSB;
    assign rounded = WEIGHT_2D_W'(full >>> WEIGHT_FRAC);

    tfu_clock_gate u_gate_held (
      .clk(clk),
      .enable(operand_second),
      .test_enable(scan_en),
      .gated_clk(held_clk)
    );

    always_ff @(posedge held_clk) begin
      if (operand_second) begin
        weight_first <= operand_first;
        weight_last <= operand_last;
        weight_slot <= operand_slot;
        weight0 <= rounded;
      end
    end

    assign weight1 = rounded;
  end

endmodule
