// Control and status registers with their clock gates against the release's.
module tfu_registers_miter
  import tfu_pkg::*;
(
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,
  input  logic        request_level,
  input  logic [15:2] access_addr,
  input  logic        access_write,
  input  logic [31:0] access_wdata,
  input  logic        lane_error,
  input  logic        dispatch_error,
  input  logic        request_accepted,
  input  logic        result_sent
);

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic                   acknowledge;
    logic [31:0]            read_data;
    logic [ADDR_W-1:0]      weight_base;
    logic [3:0][ADDR_W-1:0] tex_base;
    logic [3:0][15:0]       tex_pitch;

    tfu_registers #(
      .LOW_POWER(copy == 1)
    ) u_registers (.*);
  end

  // OUTPUTS
  `define OUTPUTS(copy) {g_copy[copy].acknowledge, g_copy[copy].read_data, g_copy[copy].weight_base, \
    g_copy[copy].tex_base, g_copy[copy].tex_pitch}

  always_comb begin
    outputs_equal: assert (`OUTPUTS(0) == `OUTPUTS(1));
  end

  `undef OUTPUTS

  // REGISTER CLOCK GATES
  tfu_register_check #(
    .WIDTH(32 + ADDR_W * 5 + 64)
  ) u_check_access (
    .clk(clk),
    .release_value({g_copy[0].read_data, g_copy[0].weight_base, g_copy[0].tex_base, g_copy[0].tex_pitch}),
    .revision_value({g_copy[1].read_data, g_copy[1].weight_base, g_copy[1].tex_base, g_copy[1].tex_pitch}),
    .gated_clk(g_copy[1].u_registers.access_clk)
  );

  tfu_register_check #(
    .WIDTH(8 + 32)
  ) u_check_status (
    .clk(clk),
    .release_value({g_copy[0].u_registers.outstanding, g_copy[0].u_registers.result_count}),
    .revision_value({g_copy[1].u_registers.outstanding, g_copy[1].u_registers.result_count}),
    .gated_clk(g_copy[1].u_registers.status_clk)
  );

endmodule
