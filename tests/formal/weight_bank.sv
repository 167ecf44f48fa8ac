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

  logic [1:0][TEXEL_W-1:0] horizontal_word;
  logic [1:0][TEXEL_W-1:0] vertical_word;

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    tfu_weight_bank #(
      .LOW_POWER(copy == 1)
    ) u_bank (
      .clk(clk),
      .scan_en(scan_en),
      .write(write),
      .write_address(write_address),
      .write_data(write_data),
      .read(read),
      .horizontal_address(horizontal_address),
      .vertical_address(vertical_address),
      .capture(capture),
      .horizontal_word(horizontal_word[copy]),
      .vertical_word(vertical_word[copy])
    );
  end

  // MACRO READ DATA
  assign g_copy[0].u_bank.u_bank_horizontal.u_macro.rd_out = horizontal_rdata;
  assign g_copy[1].u_bank.u_bank_horizontal.u_macro.rd_out = horizontal_rdata;
  assign g_copy[0].u_bank.u_bank_vertical.u_macro.rd_out = vertical_rdata;
  assign g_copy[1].u_bank.u_bank_vertical.u_macro.rd_out = vertical_rdata;

  // OUTPUTS AND MACRO PINS
  `define RAM_PINS(copy, bank) {g_copy[copy].u_bank.bank.u_macro.ce_in, g_copy[copy].u_bank.bank.u_macro.we_in, \
    g_copy[copy].u_bank.bank.u_macro.addr_in, g_copy[copy].u_bank.bank.u_macro.wd_in}

  always_comb begin
    outputs_equal: assert ({horizontal_word[0], vertical_word[0]} == {horizontal_word[1], vertical_word[1]});
    horizontal_pins_equal: assert (`RAM_PINS(0, u_bank_horizontal) == `RAM_PINS(1, u_bank_horizontal));
    vertical_pins_equal: assert (`RAM_PINS(0, u_bank_vertical) == `RAM_PINS(1, u_bank_vertical));
  end

  `undef RAM_PINS

  // CLOCK GATES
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
