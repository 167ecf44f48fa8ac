// Request port and descriptor FIFO with its macro clock gates against the release's.
module tfu_request_miter
  import tfu_pkg::*;
(
  input  logic             clk,
  input  logic             scan_en,
  input  logic             rst_n,
  input  logic             port_enable,
  input  logic             sreq_valid,
  input  logic [REQ_W-1:0] sreq_data,
  input  logic [3:0][15:0] tex_pitch,
  input  logic             fetch,
  input  logic [63:0]      low_rdata,              // both copies' macros
  input  logic [63:0]      high_rdata
);

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic             ready;
    logic             fifo_filled;
    logic [REQ_W-1:0] fifo_data;
    logic             accepted;

    tfu_request #(
      .LOW_POWER(copy == 1)
    ) u_request (.*);

    assign u_request.u_dfifo_low.u_macro.rdata_out = low_rdata;
    assign u_request.u_dfifo_high.u_macro.rdata_out = high_rdata;
  end

  // OUTPUTS AND MACRO PINS
  `define OUTPUTS(copy) {g_copy[copy].ready, g_copy[copy].fifo_filled, g_copy[copy].fifo_data, \
    g_copy[copy].accepted}
  `define REGFILE_PINS(copy, macro) {g_copy[copy].u_request.macro.u_macro.wen_in, \
    g_copy[copy].u_request.macro.u_macro.ren_in, g_copy[copy].u_request.macro.u_macro.waddr_in, \
    g_copy[copy].u_request.macro.u_macro.raddr_in, g_copy[copy].u_request.macro.u_macro.wdata_in, \
    g_copy[copy].u_request.macro.u_macro.wmask_in}

  always_comb begin
    outputs_equal: assert (`OUTPUTS(0) == `OUTPUTS(1));
    low_pins_equal: assert (`REGFILE_PINS(0, u_dfifo_low) == `REGFILE_PINS(1, u_dfifo_low));
    high_pins_equal: assert (`REGFILE_PINS(0, u_dfifo_high) == `REGFILE_PINS(1, u_dfifo_high));
  end

  `undef OUTPUTS
  `undef REGFILE_PINS

  // MACRO CLOCK GATES
  tfu_gate_check u_check_low_write (
    .clk(clk),
    .enable(g_copy[1].u_request.u_dfifo_low.u_macro.wen_in),
    .gated_clk(g_copy[1].u_request.u_dfifo_low.u_macro.wclk)
  );

  tfu_gate_check u_check_low_read (
    .clk(clk),
    .enable(g_copy[1].u_request.u_dfifo_low.u_macro.ren_in),
    .gated_clk(g_copy[1].u_request.u_dfifo_low.u_macro.rclk)
  );

  tfu_gate_check u_check_high_write (
    .clk(clk),
    .enable(g_copy[1].u_request.u_dfifo_high.u_macro.wen_in),
    .gated_clk(g_copy[1].u_request.u_dfifo_high.u_macro.wclk)
  );

  tfu_gate_check u_check_high_read (
    .clk(clk),
    .enable(g_copy[1].u_request.u_dfifo_high.u_macro.ren_in),
    .gated_clk(g_copy[1].u_request.u_dfifo_high.u_macro.rclk)
  );

endmodule
