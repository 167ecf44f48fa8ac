// Two-stage synchronizer for a single-bit level.
module tfu_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic meta;

  // No reset: a reset of the receiving domain must not hide the sender's level
  always_ff @(posedge clk) begin
    meta <= d;
    q <= meta;
  end

endmodule
