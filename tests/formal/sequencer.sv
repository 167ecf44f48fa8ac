// Lane sequencer with its clock gate against the release's.
module tfu_lane_sequencer_miter
  import tfu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          dsc_valid,
  input  logic [TFU_DSC_W-1:0]          dsc_data,
  input  logic                          weight_valid,
  input  logic                          weight_first,
  input  logic                          weight_last,
  input  logic [ROB_W-1:0]              weight_slot,
  input  logic signed [WEIGHT_2D_W-1:0] weight0,
  input  logic signed [WEIGHT_2D_W-1:0] weight1,
  input  logic                          read_ready,
  input  logic                          normalize_start
);

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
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
    logic                          sum_valid;
    logic signed [WSUM_W-1:0]      sum;
    logic [ROB_W-1:0]              sum_slot;
    logic [SLOT_W-1:0]             read_slot;
    logic                          read;
    logic                          column_load;
    logic signed [WEIGHT_2D_W-1:0] column_weight [LANE_COLUMNS/4];
    logic                          texel_valid;
    logic                          texel_first;
    logic                          texel_last;

    tfu_lane_sequencer #(
      .LOW_POWER(copy == 1)
    ) u_sequencer (.*);
  end

  // OUTPUTS
  `define OUTPUTS(copy) {g_copy[copy].dsc_retire, g_copy[copy].bank_read, \
    g_copy[copy].bank_horizontal_address, g_copy[copy].bank_vertical_address, g_copy[copy].pair_valid, \
    g_copy[copy].pair_box, g_copy[copy].pair_first, g_copy[copy].pair_last, g_copy[copy].pair_slot, \
    g_copy[copy].pair_tap0, g_copy[copy].pair_tap1, g_copy[copy].pair_tap0_previous, g_copy[copy].pair_row_tap, \
    g_copy[copy].pair_inside0, g_copy[copy].pair_inside1, g_copy[copy].pair_cover0, g_copy[copy].pair_cover1, \
    g_copy[copy].pair_row_cover, g_copy[copy].sum_valid, g_copy[copy].sum, g_copy[copy].sum_slot, \
    g_copy[copy].read_slot, g_copy[copy].read, g_copy[copy].column_load, g_copy[copy].texel_valid, \
    g_copy[copy].texel_first, g_copy[copy].texel_last}

  always_comb begin
    outputs_equal: assert (`OUTPUTS(0) == `OUTPUTS(1));
    weights_equal: assert (g_copy[0].column_weight == g_copy[1].column_weight);
  end

  `undef OUTPUTS

  // REGISTER CLOCK GATES
  tfu_register_check #(
    .WIDTH(WSUM_W)
  ) u_check_sum (
    .clk(clk),
    .release_value(g_copy[0].u_sequencer.running_sum),
    .revision_value(g_copy[1].u_sequencer.running_sum),
    .gated_clk(g_copy[1].u_sequencer.sum_clk)
  );

endmodule
