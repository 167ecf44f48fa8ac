// One-read one-write 128x64 register file wrapper, one clock for both ports.
// With CLOCK_GATES each port's clock passes through a clock gate enabled by
// that port's enable, so the write port sees an edge only in a cycle that
// writes and the read port only in one that reads; the read data is held
// while the read clock is stopped, as it is while the read enable is low.
// scan_en opens both gates for test.
module tfu_sram_128x64 #(
  parameter bit CLOCK_GATES = 1'b0
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        read,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata                        // valid after the edge that sampled read
);

  logic write_clk;
  logic read_clk;

  if (CLOCK_GATES) begin : g_gate
    tfu_clock_gate u_gate_write (
      .clk(clk),
      .enable(write),
      .test_enable(scan_en),
      .gated_clk(write_clk)
    );

    tfu_clock_gate u_gate_read (
      .clk(clk),
      .enable(read),
      .test_enable(scan_en),
      .gated_clk(read_clk)
    );
  end else begin : g_free
    assign write_clk = clk;
    assign read_clk = clk;
  end

  fakeregfile_128x64 u_macro (
    .wclk(write_clk),
    .rclk(read_clk),
    .wen_in(write),
    .ren_in(read),
    .waddr_in(waddr),
    .raddr_in(raddr),
    .wdata_in(wdata),
    .wmask_in({64{1'b1}}),
    .rdata_out(rdata)
  );

endmodule
