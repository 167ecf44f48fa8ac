// Pair sums, 40-bit channel accumulators and the sums held for normalization.
module tfu_accumulate
  import tfu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // PAIR ENTERING THE COLUMNS
  input  logic                          texel_valid,
  input  logic                          texel_first,
  input  logic                          texel_last,

  // COLUMN PRODUCTS, COLUMN = TEXEL x 4 + CHANNEL
  input  logic signed [CHANNEL_W+6:0]   product [LANE_COLUMNS][3],

  // HELD SUMS
  output logic                          held_valid,
  output logic signed [SUM_W-1:0]       held_sum [4],
  input  logic                          held_pop
);

  localparam int CHANNELS = 4;
  localparam int TEXELS = LANE_COLUMNS / CHANNELS;
  localparam int PAIR_W = PRODUCT_W + TEXELS - 1;
  localparam int HELD_SUMS = 2;

  // PRODUCT STAGE FLAGS
  logic product_valid;
  logic product_first;
  logic product_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= texel_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (texel_valid) begin
      product_first <= texel_first;
      product_last <= texel_last;
    end
  end

  // PAIR ADD
  // At 4 columns this adds the three parts of a single texel.
  logic signed [PAIR_W-1:0] pair_next [CHANNELS];

  always_comb begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      pair_next[channel] = '0;
      for (int texel = 0; texel < TEXELS; texel++) begin
        for (int part = 0; part < 3; part++) begin
          pair_next[channel] += PAIR_W'(product[texel * CHANNELS + channel][part]) <<< (6 * part);
        end
      end
    end
  end

  logic                     pair_valid;
  logic                     pair_first;
  logic                     pair_last;
  logic                     pair_clk;
  logic signed [PAIR_W-1:0] pair_sum [CHANNELS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= product_valid;
    end
  end

  tfu_clock_gate u_gate_pair (
    .clk(clk),
    .enable(product_valid),
    .test_enable(scan_en),
    .gated_clk(pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    if (product_valid) begin
      pair_first <= product_first;
      pair_last <= product_last;
      pair_sum <= pair_next;
    end
  end

  // ACCUMULATE
  // This 40-bit add with a clear on the first pair is the only single-cycle
  // loop of the lane.
  logic signed [SUM_W-1:0] total [CHANNELS];
  logic signed [SUM_W-1:0] total_next [CHANNELS];
  logic                    total_clk;

  always_comb begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      total_next[channel] = (pair_first ? SUM_W'(0) : total[channel]) + SUM_W'(pair_sum[channel]);
    end
  end

  tfu_clock_gate u_gate_total (
    .clk(clk),
    .enable(pair_valid),
    .test_enable(scan_en),
    .gated_clk(total_clk)
  );

  always_ff @(posedge total_clk) begin
    if (pair_valid) begin
      total <= total_next;
    end
  end

  // HELD SUMS
  // The sequencer selects a last pair only while an entry is free here.
  logic                    held_write;
  logic                    held_in;
  logic                    held_out;
  logic [1:0]              held_count;
  logic signed [SUM_W-1:0] held [HELD_SUMS][CHANNELS];
  logic                    held_clk;

  assign held_write = pair_valid && pair_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_in <= 1'b0;
      held_out <= 1'b0;
      held_count <= '0;
    end else begin
      if (held_write) begin
        held_in <= !held_in;
      end
      if (held_pop) begin
        held_out <= !held_out;
      end
      held_count <= held_count + 2'(held_write) - 2'(held_pop);
    end
  end

  tfu_clock_gate u_gate_held (
    .clk(clk),
    .enable(held_write),
    .test_enable(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (held_write) begin
      held[held_in] <= total_next;
    end
  end

  assign held_valid = held_count != 2'd0;
  assign held_sum = held[held_out];

endmodule
