// Walker with its clock gate against the release's.
module tfu_walker_miter
  import tfu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [LANES-1:0]       context_load,
  input  logic [ADDR_W-1:0]      load_addr,
  input  logic [15:0]            load_pitch,
  input  logic [3:0]             load_pairs_m1,
  input  logic [3:0]             load_rows_m1,
  input  logic                   weight_start,
  input  logic [ADDR_W-1:0]      weight_base,
  input  logic [LANES-1:0]       crd_return,
  input  logic [PORTS-1:0]       port_free
);

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic [LANES-1:0]             context_active;
    logic [LANES-1:0]             credit_returned;
    logic [PORTS-1:0]             request_valid;
    logic [PORTS-1:0][ADDR_W-1:0] request_addr;
    logic [PORTS-1:0][CTAG_W-1:0] request_tag;

    tfu_walker #(
      .LOW_POWER(copy == 1)
    ) u_walker (.*);
  end

  // OUTPUTS
  `define OUTPUTS(copy) {g_copy[copy].context_active, g_copy[copy].credit_returned, \
    g_copy[copy].request_valid, g_copy[copy].request_addr, g_copy[copy].request_tag}

  always_comb begin
    outputs_equal: assert (`OUTPUTS(0) == `OUTPUTS(1));
  end

  `undef OUTPUTS

  // REGISTER CLOCK GATES
  `define WEIGHT_CONTEXT(copy) {g_copy[copy].u_walker.weight_addr, g_copy[copy].u_walker.weight_high_inc, \
    g_copy[copy].u_walker.weight_index}

  tfu_register_check #(
    .WIDTH(ADDR_W + ADDR_W - 2 + 8)
  ) u_check_weight (
    .clk(clk),
    .release_value(`WEIGHT_CONTEXT(0)),
    .revision_value(`WEIGHT_CONTEXT(1)),
    .gated_clk(g_copy[1].u_walker.weight_clk)
  );

  `undef WEIGHT_CONTEXT

endmodule
