// Weight bank with its macro clock gates against the release's.
module tfu_weight_bank_miter
  import tfu_pkg::*;
(
  input  logic               clk,
  input  logic               scan_en,
  input  logic               write,
  input  logic [7:0]         write_address,
  input  logic [CDATA_W-1:0] write_data,
  input  logic               read,
  input  logic [7:0]         horizontal_address,
  input  logic [7:0]         vertical_address,
  input  logic               capture,
  input  logic [TEXEL_W-1:0] horizontal_rdata,     // both copies' macros
  input  logic [TEXEL_W-1:0] vertical_rdata
);

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic [TEXEL_W-1:0] horizontal_word;
    logic [TEXEL_W-1:0] vertical_word;

    tfu_weight_bank #(
      .LOW_POWER(copy == 1)
    ) u_bank (.*);

    assign u_bank.u_bank_horizontal.u_macro.rd_out = horizontal_rdata;
    assign u_bank.u_bank_vertical.u_macro.rd_out = vertical_rdata;
  end

  // OUTPUTS AND MACRO PINS
  `define RAM_PINS(copy, bank) {g_copy[copy].u_bank.bank.u_macro.ce_in, g_copy[copy].u_bank.bank.u_macro.we_in, \
    g_copy[copy].u_bank.bank.u_macro.addr_in, g_copy[copy].u_bank.bank.u_macro.wd_in}

  always_comb begin
    outputs_equal: assert ({g_copy[0].horizontal_word, g_copy[0].vertical_word}
      == {g_copy[1].horizontal_word, g_copy[1].vertical_word});
    horizontal_pins_equal: assert (`RAM_PINS(0, u_bank_horizontal) == `RAM_PINS(1, u_bank_horizontal));
    vertical_pins_equal: assert (`RAM_PINS(0, u_bank_vertical) == `RAM_PINS(1, u_bank_vertical));
  end

  `undef RAM_PINS

  // MACRO CLOCK GATES
  tfu_gate_check u_check_horizontal (
    .clk(clk),
    .enable(g_copy[1].u_bank.u_bank_horizontal.u_macro.ce_in),
    .gated_clk(g_copy[1].u_bank.u_bank_horizontal.u_macro.clk)
  );

  tfu_gate_check u_check_vertical (
    .clk(clk),
    .enable(g_copy[1].u_bank.u_bank_vertical.u_macro.ce_in),
    .gated_clk(g_copy[1].u_bank.u_bank_vertical.u_macro.clk)
  );

endmodule
