// Reorder buffer with its macro clock gates against the release's.
module tfu_reorder_miter
  import tfu_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        port_enable,
  input  logic                        scan_en,
  input  logic [LANES-1:0]            res_valid,
  input  logic [LANES-1:0][ROB_W-1:0] res_slot,
  input  logic [LANES-1:0][RES_W-1:0] res_data,
  input  logic [LANES-1:0]            res_error,
  input  logic                        alloc,
  input  logic [RTAG_W-1:0]           alloc_tag,
  input  logic                        alloc_zero,
  input  logic                        alloc_done,
  input  logic                        complete,
  input  logic [ROB_W-1:0]            complete_slot,
  input  logic                        sres_ready,
  input  logic [RES_W-1:0]            rob_rdata       // both copies' macro
);

  logic [1:0][LANES-1:0]  res_credit;
  logic [1:0]             rob_full;
  logic [1:0][ROB_W-1:0]  rob_slot;
  logic [1:0]             valid;
  logic [1:0][RES_W-1:0]  sres_data;
  logic [1:0][RTAG_W-1:0] sres_tag;
  logic [1:0]             error_event;
  logic [1:0]             result_sent;

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    tfu_reorder #(
      .LOW_POWER(copy == 1)
    ) u_reorder (
      .clk(clk),
      .rst_n(rst_n),
      .port_enable(port_enable),
      .scan_en(scan_en),
      .res_valid(res_valid),
      .res_slot(res_slot),
      .res_data(res_data),
      .res_error(res_error),
      .res_credit(res_credit[copy]),
      .rob_full(rob_full[copy]),
      .rob_slot(rob_slot[copy]),
      .alloc(alloc),
      .alloc_tag(alloc_tag),
      .alloc_zero(alloc_zero),
      .alloc_done(alloc_done),
      .complete(complete),
      .complete_slot(complete_slot),
      .valid(valid[copy]),
      .sres_ready(sres_ready),
      .sres_data(sres_data[copy]),
      .sres_tag(sres_tag[copy]),
      .error_event(error_event[copy]),
      .result_sent(result_sent[copy])
    );
  end

  // MACRO READ DATA
  assign g_copy[0].u_reorder.u_rob.u_macro.rdata_out = rob_rdata;
  assign g_copy[1].u_reorder.u_rob.u_macro.rdata_out = rob_rdata;

  // OUTPUTS AND MACRO PINS
  `define REGFILE_PINS(copy) {g_copy[copy].u_reorder.u_rob.u_macro.wen_in, \
    g_copy[copy].u_reorder.u_rob.u_macro.ren_in, g_copy[copy].u_reorder.u_rob.u_macro.waddr_in, \
    g_copy[copy].u_reorder.u_rob.u_macro.raddr_in, g_copy[copy].u_reorder.u_rob.u_macro.wdata_in, \
    g_copy[copy].u_reorder.u_rob.u_macro.wmask_in}

  always_comb begin
    outputs_equal: assert ({res_credit[0], rob_full[0], rob_slot[0], valid[0], sres_data[0], sres_tag[0],
      error_event[0], result_sent[0]} == {res_credit[1], rob_full[1], rob_slot[1], valid[1], sres_data[1],
      sres_tag[1], error_event[1], result_sent[1]});
    pins_equal: assert (`REGFILE_PINS(0) == `REGFILE_PINS(1));
  end

  `undef REGFILE_PINS

  // CLOCK GATES
  tfu_gate_check u_check_write (
    .clk(clk),
    .enable(g_copy[1].u_reorder.u_rob.u_macro.wen_in),
    .gated_clk(g_copy[1].u_reorder.u_rob.u_macro.wclk)
  );

  tfu_gate_check u_check_read (
    .clk(clk),
    .enable(g_copy[1].u_reorder.u_rob.u_macro.ren_in),
    .gated_clk(g_copy[1].u_reorder.u_rob.u_macro.rclk)
  );

endmodule
