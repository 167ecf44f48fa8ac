// Single-port 256x64 RAM wrapper.
// With CLOCK_GATES the macro's clock passes through a clock gate enabled by
// the macro's own enable, so the macro sees an edge only in a cycle that
// reads or writes it; the read data is held while the clock is stopped, as
// it is while the enable is low. scan_en opens the gate for test.
module tfu_sram_256x64 #(
  parameter bit CLOCK_GATES = 1'b0
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata                        // valid after the edge that sampled a read
);

  logic macro_clk;

  if (CLOCK_GATES) begin : g_gate
    tfu_clock_gate u_gate (
      .clk(clk),
      .enable(enable),
      .test_enable(scan_en),
      .gated_clk(macro_clk)
    );
  end else begin : g_free
    assign macro_clk = clk;
  end

  fakeram_256x64 u_macro (
    .clk(macro_clk),
    .ce_in(enable),
    .we_in(write),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(rdata)
  );

endmodule
