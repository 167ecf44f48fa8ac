// Fails when a clock edge that the enable asks for does not pass the gate.
module tfu_gate_check (
  input  logic clk,
  input  logic enable,                  // the macro's enable pin, or a register's load or reset
  input  logic gated_clk
);

  logic enable_at_edge;
  logic gated_phase;
  logic gated_phase_at_edge;

  always_ff @(posedge clk) begin
    enable_at_edge <= enable;
    gated_phase_at_edge <= gated_phase;
  end

  always_ff @(posedge gated_clk) begin
    gated_phase <= !gated_phase;
  end

  // The gated edge and the clock's edge fall in the same step, so after an
  // edge that asked for it the gated phase has moved on.
  always_comb begin
    if (enable_at_edge) begin
      gate_open: assert (gated_phase != gated_phase_at_edge);
    end
  end

endmodule
