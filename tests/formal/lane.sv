// Lane with its macro clock gates against the release's.
module tfu_lane_miter
  import tfu_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        ret_valid,
  input  logic                        ret_weight,
  input  logic [7:0]                  ret_tag,
  input  logic [CDATA_W-1:0]          ret_data,
  input  logic                        dsc_valid,
  input  logic [TFU_DSC_W-1:0]        dsc_data,
  input  logic                        res_credit,
  input  logic                        scan_en,
  input  logic [LANE_SCAN_CHAINS-1:0] scan_in,
  input  logic [TEXEL_W-1:0]          west_rdata,     // both copies' macros
  input  logic [TEXEL_W-1:0]          east_rdata,
  input  logic [TEXEL_W-1:0]          horizontal_rdata,
  input  logic [TEXEL_W-1:0]          vertical_rdata
);

  logic [1:0]                        dsc_credit;
  logic [1:0]                        res_valid;
  logic [1:0][ROB_W-1:0]             res_slot;
  logic [1:0][RES_W-1:0]             res_data;
  logic [1:0]                        res_error;
  logic [1:0]                        crd_return;
  logic [1:0][LANE_SCAN_CHAINS-1:0]  scan_out;

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    tfu_lane #(
      .LOW_POWER(copy == 1)
    ) u_lane (
      .clk(clk),
      .rst_n(rst_n),
      .ret_valid(ret_valid),
      .ret_weight(ret_weight),
      .ret_tag(ret_tag),
      .ret_data(ret_data),
      .dsc_valid(dsc_valid),
      .dsc_data(dsc_data),
      .dsc_credit(dsc_credit[copy]),
      .res_valid(res_valid[copy]),
      .res_slot(res_slot[copy]),
      .res_data(res_data[copy]),
      .res_error(res_error[copy]),
      .res_credit(res_credit),
      .crd_return(crd_return[copy]),
      .scan_en(scan_en),
      .scan_in(scan_in),
      .scan_out(scan_out[copy])
    );
  end

  // MACRO READ DATA
  assign g_copy[0].u_lane.u_fifo.u_fifo_west.u_macro.rdata_out = west_rdata;
  assign g_copy[1].u_lane.u_fifo.u_fifo_west.u_macro.rdata_out = west_rdata;
  assign g_copy[0].u_lane.u_fifo.u_fifo_east.u_macro.rdata_out = east_rdata;
  assign g_copy[1].u_lane.u_fifo.u_fifo_east.u_macro.rdata_out = east_rdata;
  assign g_copy[0].u_lane.u_weight_bank.u_bank_horizontal.u_macro.rd_out = horizontal_rdata;
  assign g_copy[1].u_lane.u_weight_bank.u_bank_horizontal.u_macro.rd_out = horizontal_rdata;
  assign g_copy[0].u_lane.u_weight_bank.u_bank_vertical.u_macro.rd_out = vertical_rdata;
  assign g_copy[1].u_lane.u_weight_bank.u_bank_vertical.u_macro.rd_out = vertical_rdata;

  // OUTPUTS AND MACRO PINS
  `define REGFILE_PINS(copy, macro) {g_copy[copy].u_lane.u_fifo.macro.u_macro.wen_in, \
    g_copy[copy].u_lane.u_fifo.macro.u_macro.ren_in, g_copy[copy].u_lane.u_fifo.macro.u_macro.waddr_in, \
    g_copy[copy].u_lane.u_fifo.macro.u_macro.raddr_in, g_copy[copy].u_lane.u_fifo.macro.u_macro.wdata_in, \
    g_copy[copy].u_lane.u_fifo.macro.u_macro.wmask_in}
  `define RAM_PINS(copy, bank) {g_copy[copy].u_lane.u_weight_bank.bank.u_macro.ce_in, \
    g_copy[copy].u_lane.u_weight_bank.bank.u_macro.we_in, g_copy[copy].u_lane.u_weight_bank.bank.u_macro.addr_in, \
    g_copy[copy].u_lane.u_weight_bank.bank.u_macro.wd_in}

  always_comb begin
    outputs_equal: assert ({dsc_credit[0], res_valid[0], res_slot[0], res_data[0], res_error[0], crd_return[0],
      scan_out[0]} == {dsc_credit[1], res_valid[1], res_slot[1], res_data[1], res_error[1], crd_return[1],
      scan_out[1]});
    west_pins_equal: assert (`REGFILE_PINS(0, u_fifo_west) == `REGFILE_PINS(1, u_fifo_west));
    east_pins_equal: assert (`REGFILE_PINS(0, u_fifo_east) == `REGFILE_PINS(1, u_fifo_east));
    horizontal_pins_equal: assert (`RAM_PINS(0, u_bank_horizontal) == `RAM_PINS(1, u_bank_horizontal));
    vertical_pins_equal: assert (`RAM_PINS(0, u_bank_vertical) == `RAM_PINS(1, u_bank_vertical));
  end

  `undef REGFILE_PINS
  `undef RAM_PINS

  // CLOCK GATES
  tfu_gate_check u_check_west_write (
    .clk(clk),
    .enable(g_copy[1].u_lane.u_fifo.u_fifo_west.u_macro.wen_in),
    .gated_clk(g_copy[1].u_lane.u_fifo.u_fifo_west.u_macro.wclk)
  );

  tfu_gate_check u_check_west_read (
    .clk(clk),
    .enable(g_copy[1].u_lane.u_fifo.u_fifo_west.u_macro.ren_in),
    .gated_clk(g_copy[1].u_lane.u_fifo.u_fifo_west.u_macro.rclk)
  );

  tfu_gate_check u_check_east_write (
    .clk(clk),
    .enable(g_copy[1].u_lane.u_fifo.u_fifo_east.u_macro.wen_in),
    .gated_clk(g_copy[1].u_lane.u_fifo.u_fifo_east.u_macro.wclk)
  );

  tfu_gate_check u_check_east_read (
    .clk(clk),
    .enable(g_copy[1].u_lane.u_fifo.u_fifo_east.u_macro.ren_in),
    .gated_clk(g_copy[1].u_lane.u_fifo.u_fifo_east.u_macro.rclk)
  );

  tfu_gate_check u_check_horizontal (
    .clk(clk),
    .enable(g_copy[1].u_lane.u_weight_bank.u_bank_horizontal.u_macro.ce_in),
    .gated_clk(g_copy[1].u_lane.u_weight_bank.u_bank_horizontal.u_macro.clk)
  );

  tfu_gate_check u_check_vertical (
    .clk(clk),
    .enable(g_copy[1].u_lane.u_weight_bank.u_bank_vertical.u_macro.ce_in),
    .gated_clk(g_copy[1].u_lane.u_weight_bank.u_bank_vertical.u_macro.clk)
  );

endmodule
