// Lane FIFO with its macro clock gates against the release's.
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

  localparam int READ_W = TEXEL_W * LANE_COLUMNS / 4;

  logic [1:0]             read_ready;
  logic [1:0][READ_W-1:0] read_data;

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    tfu_lane_fifo #(
      .LOW_POWER(copy == 1)
    ) u_fifo (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .write(write),
      .write_slot(write_slot),
      .write_data(write_data),
      .read_slot(read_slot),
      .read_ready(read_ready[copy]),
      .read(read),
      .read_data(read_data[copy])
    );
  end

  // MACRO READ DATA
  assign g_copy[0].u_fifo.u_fifo_west.u_macro.rdata_out = west_rdata;
  assign g_copy[1].u_fifo.u_fifo_west.u_macro.rdata_out = west_rdata;
  assign g_copy[0].u_fifo.u_fifo_east.u_macro.rdata_out = east_rdata;
  assign g_copy[1].u_fifo.u_fifo_east.u_macro.rdata_out = east_rdata;

  // OUTPUTS AND MACRO PINS
  `define REGFILE_PINS(copy, macro) {g_copy[copy].u_fifo.macro.u_macro.wen_in, \
    g_copy[copy].u_fifo.macro.u_macro.ren_in, g_copy[copy].u_fifo.macro.u_macro.waddr_in, \
    g_copy[copy].u_fifo.macro.u_macro.raddr_in, g_copy[copy].u_fifo.macro.u_macro.wdata_in, \
    g_copy[copy].u_fifo.macro.u_macro.wmask_in}

  always_comb begin
    outputs_equal: assert ({read_ready[0], read_data[0]} == {read_ready[1], read_data[1]});
    west_pins_equal: assert (`REGFILE_PINS(0, u_fifo_west) == `REGFILE_PINS(1, u_fifo_west));
    east_pins_equal: assert (`REGFILE_PINS(0, u_fifo_east) == `REGFILE_PINS(1, u_fifo_east));
  end

  `undef REGFILE_PINS

  // CLOCK GATES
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

endmodule
