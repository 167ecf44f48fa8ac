// Fails when a gated register leaves the release's value or changes with its gate closed.
module tfu_register_check #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] release_value,
  input  logic [WIDTH-1:0] revision_value,
  input  logic             gated_clk         // the revision's register clock
);

  logic [WIDTH-1:0] value_at_edge;
  logic             gated_phase;
  logic             gated_phase_at_edge;

  always_ff @(posedge clk) begin
    value_at_edge <= release_value;
    gated_phase_at_edge <= gated_phase;
  end

  always_ff @(posedge gated_clk) begin
    gated_phase <= !gated_phase;
  end

  // The release's register is clocked in every cycle, so a change of its
  // value marks an edge at which it loaded or was reset.
  always_comb begin
    register_equal: assert (revision_value == release_value);
    if (release_value != value_at_edge) begin
      load_gate_open: assert (gated_phase != gated_phase_at_edge);
    end
  end

endmodule
