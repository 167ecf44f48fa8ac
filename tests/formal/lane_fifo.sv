// Lane FIFO with its clock gates against the release's.
module tfu_lane_fifo_miter
  import tfu_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               write,
  input  logic [SLOT_W-1:0]  write_slot,
  input  logic [CDATA_W-1:0] write_data,
  input  logic [SLOT_W-1:0]  read_slot,
  input  logic               read,
  input  logic [TEXEL_W-1:0] west_rdata,           // both copies' macros
  input  logic [TEXEL_W-1:0] east_rdata
);

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic                                  read_ready;
    logic [TEXEL_W*LANE_COLUMNS/4-1:0]     read_data;

    tfu_lane_fifo #(
      .LOW_POWER(copy == 1)
    ) u_fifo (.*);

    assign u_fifo.u_fifo_west.u_macro.rdata_out = west_rdata;
    assign u_fifo.u_fifo_east.u_macro.rdata_out = east_rdata;
  end

  // OUTPUTS AND MACRO PINS
  `define REGFILE_PINS(copy, macro) {g_copy[copy].u_fifo.macro.u_macro.wen_in, \
    g_copy[copy].u_fifo.macro.u_macro.ren_in, g_copy[copy].u_fifo.macro.u_macro.waddr_in, \
    g_copy[copy].u_fifo.macro.u_macro.raddr_in, g_copy[copy].u_fifo.macro.u_macro.wdata_in, \
    g_copy[copy].u_fifo.macro.u_macro.wmask_in}

  always_comb begin
    outputs_equal: assert ({g_copy[0].read_ready, g_copy[0].read_data} == {g_copy[1].read_ready, g_copy[1].read_data});
    west_pins_equal: assert (`REGFILE_PINS(0, u_fifo_west) == `REGFILE_PINS(1, u_fifo_west));
    east_pins_equal: assert (`REGFILE_PINS(0, u_fifo_east) == `REGFILE_PINS(1, u_fifo_east));
  end

  `undef REGFILE_PINS

  // MACRO CLOCK GATES
  tfu_gate_check u_check_west_write (
    .clk(clk),
    .enable(g_copy[1].u_fifo.u_fifo_west.u_macro.wen_in),
    .gated_clk(g_copy[1].u_fifo.u_fifo_west.u_macro.wclk)
  );

  tfu_gate_check u_check_west_read (
    .clk(clk),
    .enable(g_copy[1].u_fifo.u_fifo_west.u_macro.ren_in),
    .gated_clk(g_copy[1].u_fifo.u_fifo_west.u_macro.rclk)
  );

  tfu_gate_check u_check_east_write (
    .clk(clk),
    .enable(g_copy[1].u_fifo.u_fifo_east.u_macro.wen_in),
    .gated_clk(g_copy[1].u_fifo.u_fifo_east.u_macro.wclk)
  );

  tfu_gate_check u_check_east_read (
    .clk(clk),
    .enable(g_copy[1].u_fifo.u_fifo_east.u_macro.ren_in),
    .gated_clk(g_copy[1].u_fifo.u_fifo_east.u_macro.rclk)
  );

  // REGISTER CLOCK GATES
  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_quarter
    tfu_register_check #(
      .WIDTH(FIFO_SLOTS / 4)
    ) u_check_valid (
      .clk(clk),
      .release_value(g_copy[0].u_fifo.slot_valid[quarter * FIFO_SLOTS / 4 +: FIFO_SLOTS / 4]),
      .revision_value(g_copy[1].u_fifo.slot_valid[quarter * FIFO_SLOTS / 4 +: FIFO_SLOTS / 4]),
      .gated_clk(g_copy[1].u_fifo.g_valid_gate.valid_clk[quarter])
    );
  end

endmodule
