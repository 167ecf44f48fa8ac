// Reorder buffer with its clock gates against the release's.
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

  localparam int QUARTER = ROB_SLOTS / 4;

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic [LANES-1:0]  res_credit;
    logic              rob_full;
    logic [ROB_W-1:0]  rob_slot;
    logic              valid;
    logic [RES_W-1:0]  sres_data;
    logic [RTAG_W-1:0] sres_tag;
    logic              error_event;
    logic              result_sent;

    tfu_reorder #(
      .LOW_POWER(copy == 1)
    ) u_reorder (.*);

    assign u_reorder.u_rob.u_macro.rdata_out = rob_rdata;
  end

  // OUTPUTS AND MACRO PINS
  `define OUTPUTS(copy) {g_copy[copy].res_credit, g_copy[copy].rob_full, g_copy[copy].rob_slot, \
    g_copy[copy].valid, g_copy[copy].sres_data, g_copy[copy].sres_tag, g_copy[copy].error_event, \
    g_copy[copy].result_sent}
  `define REGFILE_PINS(copy) {g_copy[copy].u_reorder.u_rob.u_macro.wen_in, \
    g_copy[copy].u_reorder.u_rob.u_macro.ren_in, g_copy[copy].u_reorder.u_rob.u_macro.waddr_in, \
    g_copy[copy].u_reorder.u_rob.u_macro.raddr_in, g_copy[copy].u_reorder.u_rob.u_macro.wdata_in, \
    g_copy[copy].u_reorder.u_rob.u_macro.wmask_in}

  always_comb begin
    outputs_equal: assert (`OUTPUTS(0) == `OUTPUTS(1));
    pins_equal: assert (`REGFILE_PINS(0) == `REGFILE_PINS(1));
  end

  `undef OUTPUTS
  `undef REGFILE_PINS

  // MACRO CLOCK GATES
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

  // REGISTER CLOCK GATES
  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_quarter
    tfu_register_check #(
      .WIDTH(QUARTER)
    ) u_check_valid (
      .clk(clk),
      .release_value(g_copy[0].u_reorder.slot_valid[quarter * QUARTER +: QUARTER]),
      .revision_value(g_copy[1].u_reorder.slot_valid[quarter * QUARTER +: QUARTER]),
      .gated_clk(g_copy[1].u_reorder.g_slot_gate.valid_clk[quarter])
    );

    tfu_register_check #(
      .WIDTH(QUARTER * (RTAG_W + 1))
    ) u_check_tag (
      .clk(clk),
      .release_value({g_copy[0].u_reorder.slot_zero[quarter * QUARTER +: QUARTER],
                      g_copy[0].u_reorder.slot_tag[quarter * QUARTER +: QUARTER]}),
      .revision_value({g_copy[1].u_reorder.slot_zero[quarter * QUARTER +: QUARTER],
                       g_copy[1].u_reorder.slot_tag[quarter * QUARTER +: QUARTER]}),
      .gated_clk(g_copy[1].u_reorder.g_slot_gate.tag_clk[quarter])
    );
  end

  tfu_register_check #(
    .WIDTH(RTAG_W)
  ) u_check_pending (
    .clk(clk),
    .release_value(g_copy[0].u_reorder.pending_tag),
    .revision_value(g_copy[1].u_reorder.pending_tag),
    .gated_clk(g_copy[1].u_reorder.g_slot_gate.pending_clk)
  );

  tfu_register_check #(
    .WIDTH(RES_W + RTAG_W)
  ) u_check_output (
    .clk(clk),
    .release_value({g_copy[0].sres_data, g_copy[0].sres_tag}),
    .revision_value({g_copy[1].sres_data, g_copy[1].sres_tag}),
    .gated_clk(g_copy[1].u_reorder.output_clk)
  );

endmodule
