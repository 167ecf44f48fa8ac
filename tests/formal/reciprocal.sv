// Reciprocal unit with its clock gates against the release's.
module tfu_reciprocal_miter
  import tfu_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     sum_valid,
  input  logic signed [WSUM_W-1:0] sum,
  input  logic [ROB_W-1:0]         sum_slot,
  input  logic                     pop
);

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic               ready;
    logic [RECIP_W-1:0] reciprocal;
    logic [4:0]         exponent;
    logic               error;
    logic [ROB_W-1:0]   slot;

    tfu_reciprocal #(
      .LOW_POWER(copy == 1)
    ) u_reciprocal (.*);
  end

  // OUTPUTS
  `define OUTPUTS(copy) {g_copy[copy].ready, g_copy[copy].reciprocal, g_copy[copy].exponent, \
    g_copy[copy].error, g_copy[copy].slot}

  always_comb begin
    outputs_equal: assert (`OUTPUTS(0) == `OUTPUTS(1));
  end

  `undef OUTPUTS

  // REGISTER CLOCK GATES
  `define RECORD(copy, index) {g_copy[copy].u_reciprocal.record_value[index], \
    g_copy[copy].u_reciprocal.record_exponent[index], g_copy[copy].u_reciprocal.record_error[index], \
    g_copy[copy].u_reciprocal.record_slot[index]}

  for (genvar index = 0; index < 4; index++) begin : g_record
    tfu_register_check #(
      .WIDTH(WSUM_W + 5 + 1 + ROB_W)
    ) u_check_record (
      .clk(clk),
      .release_value(`RECORD(0, index)),
      .revision_value(`RECORD(1, index)),
      .gated_clk(g_copy[1].u_reciprocal.g_record[index].record_clk)
    );
  end

  `undef RECORD

endmodule
