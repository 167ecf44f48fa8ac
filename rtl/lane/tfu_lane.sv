// Filter lane: texel FIFO, weight banks, multiplier columns and normalization.
module tfu_lane
  import tfu_pkg::*;
#(
  // 1 selects the low-power revision: clock gates on the macros' clocks and
  // on registers that hold a value over many cycles
  parameter bit LOW_POWER = LOW_POWER_BUILD
) (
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

  localparam int CHANNELS = 4;

  // INPUT REGISTERS
  logic                  ret_valid_q;
  logic                  ret_weight_q;
  logic [7:0]            ret_tag_q;
  logic [CDATA_W-1:0]    ret_data_q;
  logic                  dsc_valid_q;
  logic [TFU_DSC_W-1:0]  dsc_data_q;
  logic                  res_credit_q;
  logic                  reset_n;

  // The reset is registered at its pin like every other input, so the lane
  // leaves reset one cycle after rst_n rises.
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ret_valid_q <= 1'b0;
      dsc_valid_q <= 1'b0;
      res_credit_q <= 1'b0;
    end else begin
      ret_valid_q <= ret_valid;
      dsc_valid_q <= dsc_valid;
      res_credit_q <= res_credit;
    end
  end

  // Data registers load every cycle, because an enable from a pin that arrives
  // half a period late leaves too little time for a clock gate.
  always_ff @(posedge clk) begin
    ret_weight_q <= ret_weight;
    ret_tag_q <= ret_tag;
    ret_data_q <= ret_data;
    dsc_data_q <= dsc_data;
  end

  // SEQUENCER
  logic                          dsc_retire;
  logic                          bank_read;
  logic [7:0]                    bank_horizontal_address;
  logic [7:0]                    bank_vertical_address;
  logic                          pair_valid;
  logic                          pair_box;
  logic                          pair_first;
  logic                          pair_last;
  logic [ROB_W-1:0]              pair_slot;
  logic [1:0]                    pair_tap0;
  logic [1:0]                    pair_tap1;
  logic                          pair_tap0_previous;
  logic [1:0]                    pair_row_tap;
  logic                          pair_inside0;
  logic                          pair_inside1;
  logic [8:0]                    pair_cover0;
  logic [8:0]                    pair_cover1;
  logic [8:0]                    pair_row_cover;
  logic                          weight_valid;
  logic                          weight_first;
  logic                          weight_last;
  logic [ROB_W-1:0]              weight_slot;
  logic signed [WEIGHT_2D_W-1:0] weight0;
  logic signed [WEIGHT_2D_W-1:0] weight1;
  logic                          sum_valid;
  logic signed [WSUM_W-1:0]      sum;
  logic [ROB_W-1:0]              sum_slot;
  logic [SLOT_W-1:0]             read_slot;
  logic                          read_ready;
  logic                          read;
  logic                          column_load;
  logic signed [WEIGHT_2D_W-1:0] column_weight [LANE_COLUMNS/CHANNELS];
  logic                          texel_valid;
  logic                          texel_first;
  logic                          texel_last;
  logic                          normalize_start;

  tfu_lane_sequencer #(
    .LOW_POWER(LOW_POWER)
  ) u_sequencer (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .dsc_valid(dsc_valid_q),
    .dsc_data(dsc_data_q),
    .dsc_retire(dsc_retire),
    .bank_read(bank_read),
    .bank_horizontal_address(bank_horizontal_address),
    .bank_vertical_address(bank_vertical_address),
    .pair_valid(pair_valid),
    .pair_box(pair_box),
    .pair_first(pair_first),
    .pair_last(pair_last),
    .pair_slot(pair_slot),
    .pair_tap0(pair_tap0),
    .pair_tap1(pair_tap1),
    .pair_tap0_previous(pair_tap0_previous),
    .pair_row_tap(pair_row_tap),
    .pair_inside0(pair_inside0),
    .pair_inside1(pair_inside1),
    .pair_cover0(pair_cover0),
    .pair_cover1(pair_cover1),
    .pair_row_cover(pair_row_cover),
    .weight_valid(weight_valid),
    .weight_first(weight_first),
    .weight_last(weight_last),
    .weight_slot(weight_slot),
    .weight0(weight0),
    .weight1(weight1),
    .sum_valid(sum_valid),
    .sum(sum),
    .sum_slot(sum_slot),
    .read_slot(read_slot),
    .read_ready(read_ready),
    .read(read),
    .column_load(column_load),
    .column_weight(column_weight),
    .texel_valid(texel_valid),
    .texel_first(texel_first),
    .texel_last(texel_last),
    .normalize_start(normalize_start)
  );

  // TEXEL FIFO
  logic [TEXEL_W*LANE_COLUMNS/CHANNELS-1:0] texel_data;

  tfu_lane_fifo #(
    .LOW_POWER(LOW_POWER)
  ) u_fifo (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .write(ret_valid_q && !ret_weight_q),
    .write_slot(ret_tag_q[SLOT_W-1:0]),
    .write_data(ret_data_q),
    .read_slot(read_slot),
    .read_ready(read_ready),
    .read(read),
    .read_data(texel_data)
  );

  // WEIGHT BANKS
  logic [TEXEL_W-1:0] horizontal_word;
  logic [TEXEL_W-1:0] vertical_word;

  tfu_weight_bank #(
    .LOW_POWER(LOW_POWER)
  ) u_weight_bank (
    .clk(clk),
    .scan_en(scan_en),
    .write(ret_valid_q && ret_weight_q),
    .write_address(ret_tag_q),
    .write_data(ret_data_q),
    .read(bank_read),
    .horizontal_address(bank_horizontal_address),
    .vertical_address(bank_vertical_address),
    .capture(pair_valid && !pair_box),
    .horizontal_word(horizontal_word),
    .vertical_word(vertical_word)
  );

  // 2D WEIGHTS
  tfu_weight_2d u_weight_2d (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .pair_valid(pair_valid),
    .pair_box(pair_box),
    .pair_first(pair_first),
    .pair_last(pair_last),
    .pair_slot(pair_slot),
    .pair_tap0(pair_tap0),
    .pair_tap1(pair_tap1),
    .pair_tap0_previous(pair_tap0_previous),
    .pair_row_tap(pair_row_tap),
    .pair_inside0(pair_inside0),
    .pair_inside1(pair_inside1),
    .pair_cover0(pair_cover0),
    .pair_cover1(pair_cover1),
    .pair_row_cover(pair_row_cover),
    .horizontal_word(horizontal_word),
    .vertical_word(vertical_word),
    .weight_valid(weight_valid),
    .weight_first(weight_first),
    .weight_last(weight_last),
    .weight_slot(weight_slot),
    .weight0(weight0),
    .weight1(weight1)
  );

  // MULTIPLIER COLUMNS
  // Column texel x 4 + channel takes channel bits [16c+15:16c] of that texel.
  // Eight columns take a pair a cycle and four take one texel a cycle.
  logic signed [CHANNEL_W+6:0] product [LANE_COLUMNS][3];

  if (LANE_COLUMNS != 4 && LANE_COLUMNS != 8) begin : g_columns_check
    $error("LANE_COLUMNS must be 4 or 8");
  end

  for (genvar column = 0; column < LANE_COLUMNS; column++) begin : g_column
    tfu_mac_column u_column (
      .clk(clk),
      .scan_en(scan_en),
      .weight_load(column_load),
      .weight_in(column_weight[column / CHANNELS]),
      .enable(texel_valid),
      .channel(texel_data[CHANNEL_W*column +: CHANNEL_W]),
      .product(product[column])
    );
  end

  // ACCUMULATORS
  logic                    held_valid;
  logic signed [SUM_W-1:0] held_sum [CHANNELS];

  tfu_accumulate u_accumulate (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .texel_valid(texel_valid),
    .texel_first(texel_first),
    .texel_last(texel_last),
    .product(product),
    .held_valid(held_valid),
    .held_sum(held_sum),
    .held_pop(normalize_start)
  );

  // RECIPROCAL
  logic               recip_ready;
  logic [RECIP_W-1:0] reciprocal;
  logic [4:0]         exponent;
  logic               sample_error;
  logic [ROB_W-1:0]   sample_slot;

  tfu_reciprocal #(
    .LOW_POWER(LOW_POWER)
  ) u_reciprocal (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .sum_valid(sum_valid),
    .sum(sum),
    .sum_slot(sum_slot),
    .ready(recip_ready),
    .reciprocal(reciprocal),
    .exponent(exponent),
    .error(sample_error),
    .slot(sample_slot),
    .pop(normalize_start)
  );

  // RESULT CREDITS
  // A credit is taken when a sample enters normalization, so a finished
  // result can always be sent at once.
  logic [1:0] result_credits;

  assign normalize_start = held_valid && recip_ready && (result_credits != 2'd0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_credits <= 2'(RES_CREDITS);
    end else begin
      result_credits <= result_credits - 2'(normalize_start) + 2'(res_credit_q);
    end
  end

  // NORMALIZATION
  logic                     norm_valid;
  logic signed [NORM_W-1:0] norm [CHANNELS];
  logic                     norm_error;
  logic [ROB_W-1:0]         norm_slot;

  tfu_normalize u_normalize (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .start(normalize_start),
    .sum(held_sum),
    .reciprocal(reciprocal),
    .exponent(exponent),
    .error(sample_error),
    .slot(sample_slot),
    .norm_valid(norm_valid),
    .norm(norm),
    .norm_error(norm_error),
    .norm_slot(norm_slot)
  );

  // ROUNDING
  logic signed [CHANNEL_W-1:0] rounded [CHANNELS];

  tfu_round u_round (
    .norm(norm),
    .channel(rounded)
  );

  // OUTPUT REGISTERS
  logic result_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      res_valid <= 1'b0;
      dsc_credit <= 1'b0;
      crd_return <= 1'b0;
    end else begin
      res_valid <= norm_valid;
      dsc_credit <= dsc_retire;
      crd_return <= read;
    end
  end

  tfu_clock_gate u_gate_result (
    .clk(clk),
    .enable(norm_valid),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (norm_valid) begin
      res_slot <= norm_slot;
      res_data <= {rounded[3], rounded[2], rounded[1], rounded[0]};
      res_error <= norm_error;
    end
  end

  assign scan_out = '0;

endmodule
