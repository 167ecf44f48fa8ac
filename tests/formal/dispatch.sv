// Dispatch with its clock gates against the release's.
module tfu_dispatch_miter
  import tfu_pkg::*;
(
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   rst_n,
  input  logic                   fifo_filled,
  input  logic [REQ_W-1:0]       fifo_data,
  input  logic [3:0][ADDR_W-1:0] tex_base,
  input  logic [LANES-1:0]       context_active,
  input  logic                   weight_written,
  input  logic                   rob_full,
  input  logic [ROB_W-1:0]       rob_slot,
  input  logic [LANES-1:0]       dsc_credit
);

  localparam int ENTRY_W = RTAG_W + 55 + 4 + 16 + ADDR_W;   // the dispatch's entry_t

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic                            fetch;
    logic [LANES-1:0]                context_load;
    logic [ADDR_W-1:0]               load_addr;
    logic [15:0]                     load_pitch;
    logic [3:0]                      load_pairs_m1;
    logic [3:0]                      load_rows_m1;
    logic                            weight_start;
    logic                            alloc;
    logic [RTAG_W-1:0]               alloc_tag;
    logic                            alloc_zero;
    logic                            alloc_done;
    logic                            complete;
    logic [ROB_W-1:0]                complete_slot;
    logic                            error_event;
    logic [LANES-1:0]                dsc_valid;
    logic [LANES-1:0][TFU_DSC_W-1:0] dsc_data;

    tfu_dispatch #(
      .LOW_POWER(copy == 1)
    ) u_dispatch (.*);
  end

  // OUTPUTS
  `define OUTPUTS(copy) {g_copy[copy].fetch, g_copy[copy].context_load, g_copy[copy].load_addr, \
    g_copy[copy].load_pitch, g_copy[copy].load_pairs_m1, g_copy[copy].load_rows_m1, g_copy[copy].weight_start, \
    g_copy[copy].alloc, g_copy[copy].alloc_tag, g_copy[copy].alloc_zero, g_copy[copy].alloc_done, \
    g_copy[copy].complete, g_copy[copy].complete_slot, g_copy[copy].error_event, g_copy[copy].dsc_valid, \
    g_copy[copy].dsc_data}

  always_comb begin
    outputs_equal: assert (`OUTPUTS(0) == `OUTPUTS(1));
  end

  `undef OUTPUTS

  // REGISTER CLOCK GATES
  tfu_register_check #(
    .WIDTH(ENTRY_W)
  ) u_check_head (
    .clk(clk),
    .release_value(g_copy[0].u_dispatch.head),
    .revision_value(g_copy[1].u_dispatch.head),
    .gated_clk(g_copy[1].u_dispatch.g_queue_gate.head_clk)
  );

  tfu_register_check #(
    .WIDTH(ENTRY_W)
  ) u_check_second (
    .clk(clk),
    .release_value(g_copy[0].u_dispatch.second),
    .revision_value(g_copy[1].u_dispatch.second),
    .gated_clk(g_copy[1].u_dispatch.g_queue_gate.second_clk)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    tfu_register_check #(
      .WIDTH(TFU_DSC_W)
    ) u_check_descriptor (
      .clk(clk),
      .release_value(g_copy[0].dsc_data[lane]),
      .revision_value(g_copy[1].dsc_data[lane]),
      .gated_clk(g_copy[1].u_dispatch.g_descriptor_gate.g_lane[lane].descriptor_clk)
    );
  end

endmodule
