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

  logic [1:0]            ready;
  logic [1:0]            fifo_filled;
  logic [1:0][REQ_W-1:0] fifo_data;
  logic [1:0]            accepted;

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    tfu_request #(
      .LOW_POWER(copy == 1)
    ) u_request (
      .clk(clk),
      .scan_en(scan_en),
      .rst_n(rst_n),
      .port_enable(port_enable),
      .sreq_valid(sreq_valid),
      .ready(ready[copy]),
      .sreq_data(sreq_data),
      .tex_pitch(tex_pitch),
      .fetch(fetch),
      .fifo_filled(fifo_filled[copy]),
      .fifo_data(fifo_data[copy]),
      .accepted(accepted[copy])
    );
  end

  // MACRO READ DATA
  assign g_copy[0].u_request.u_dfifo_low.u_macro.rdata_out = low_rdata;
  assign g_copy[1].u_request.u_dfifo_low.u_macro.rdata_out = low_rdata;
  assign g_copy[0].u_request.u_dfifo_high.u_macro.rdata_out = high_rdata;
  assign g_copy[1].u_request.u_dfifo_high.u_macro.rdata_out = high_rdata;

  // OUTPUTS AND MACRO PINS
  `define REGFILE_PINS(copy, macro) {g_copy[copy].u_request.macro.u_macro.wen_in, \
    g_copy[copy].u_request.macro.u_macro.ren_in, g_copy[copy].u_request.macro.u_macro.waddr_in, \
    g_copy[copy].u_request.macro.u_macro.raddr_in, g_copy[copy].u_request.macro.u_macro.wdata_in, \
    g_copy[copy].u_request.macro.u_macro.wmask_in}

  always_comb begin
    outputs_equal: assert ({ready[0], fifo_filled[0], fifo_data[0], accepted[0]}
      == {ready[1], fifo_filled[1], fifo_data[1], accepted[1]});
    low_pins_equal: assert (`REGFILE_PINS(0, u_dfifo_low) == `REGFILE_PINS(1, u_dfifo_low));
    high_pins_equal: assert (`REGFILE_PINS(0, u_dfifo_high) == `REGFILE_PINS(1, u_dfifo_high));
  end

  `undef REGFILE_PINS

  // CLOCK GATES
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
