// Horizontal and vertical weight banks, written by weight broadcasts.
module tfu_weight_bank
  import tfu_pkg::*;
#(
  parameter bit LOW_POWER = 1'b0                 // gates the macros' clocks
) (
  input  logic                  clk,
  input  logic                  scan_en,

  // WEIGHT BROADCAST
  input  logic                  write,
  input  logic [7:0]            write_address,
  input  logic [CDATA_W-1:0]    write_data,           // {vertical word, horizontal word}

  // READ FOR ONE PAIR
  input  logic                  read,
  input  logic [7:0]            horizontal_address,
  input  logic [7:0]            vertical_address,
  input  logic                  capture,              // cycle after read
  output logic [TEXEL_W-1:0]    horizontal_word,
  output logic [TEXEL_W-1:0]    vertical_word
);

  // MACROS
  logic [TEXEL_W-1:0] horizontal_rdata;
  logic [TEXEL_W-1:0] vertical_rdata;

  tfu_sram_256x64 #(
    .CLOCK_GATES(LOW_POWER)
  ) u_bank_horizontal (
    .clk(clk),
    .scan_en(scan_en),
    .enable(write || read),
    .write(write),
    .addr(write ? write_address : horizontal_address),
    .wdata(write_data[TEXEL_W-1:0]),
    .rdata(horizontal_rdata)
  );

  tfu_sram_256x64 #(
    .CLOCK_GATES(LOW_POWER)
  ) u_bank_vertical (
    .clk(clk),
    .scan_en(scan_en),
    .enable(write || read),
    .write(write),
    .addr(write ? write_address : vertical_address),
    .wdata(write_data[CDATA_W-1:TEXEL_W]),
    .rdata(vertical_rdata)
  );

  // OUTPUT REGISTERS
  logic capture_clk;

  tfu_clock_gate u_gate_capture (
    .clk(clk),
    .enable(capture),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (capture) begin
      horizontal_word <= horizontal_rdata;
      vertical_word <= vertical_rdata;
    end
  end

endmodule
