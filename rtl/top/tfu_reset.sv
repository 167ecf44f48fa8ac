// Reset synchronizers, reset pipeline and port enables of both clock domains.
module tfu_reset
  import tfu_pkg::*;
#(
  parameter int CORE_GATES = 10
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             cfg_clk,
  input  logic             cfg_rst_n,
  output logic             core_rst_n,                // top logic, clk domain
  output logic [LANES-1:0] lane_rst_n,
  output logic             core_port_enable,          // for the logic behind the ports
  output logic             core_sync_n,               // synchronizer output, at every gate
  output logic [CORE_GATES-1:0] core_gate_open,       // one port_open copy for each gate
  output logic             core_open,                 // registered, for the register port
  output logic             cfg_core_rst_n,            // cfg_clk side of the register port
  output logic             cfg_port_enable            // gates cfg_ack
);

  // Release of the lanes takes their own two-stage reset pipeline into account: the
  // port opens at the edge after the last lane register has left reset.
  localparam int CORE_RELEASE = 3;
  localparam int CFG_RELEASE = 1;

  logic                    cfg_sync_n;
  logic [CORE_RELEASE-1:0] core_release;
  logic [CFG_RELEASE-1:0]  cfg_release;
  logic                    cfg_open;

  // CORE DOMAIN
  tfu_sync u_core_sync (
    .clk(clk),
    .d(rst_n),
    .q(core_sync_n)
  );

  always_ff @(posedge clk) begin
    core_rst_n <= core_sync_n;
    lane_rst_n <= {LANES{core_sync_n}};
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_release <= '0;
      core_open <= 1'b0;
      core_gate_open <= '0;
    end else begin
      core_release <= {core_release[CORE_RELEASE-2:0], 1'b1};
      core_open <= core_release[CORE_RELEASE-1];
      core_gate_open <= {CORE_GATES{core_release[CORE_RELEASE-1]}};
    end
  end

  // The synchronizer output closes the ports one edge before the reset pipeline can,
  // so a transfer completes at no more than the first two edges after rst_n falls.
  // Each port gate has its own copy of port_open, so that every gate is a single
  // three-input AND next to its output register.
  assign core_port_enable = core_open & core_sync_n;

  // REGISTER PORT DOMAIN
  tfu_sync u_cfg_sync (
    .clk(cfg_clk),
    .d(cfg_rst_n),
    .q(cfg_sync_n)
  );

  always_ff @(posedge cfg_clk) begin
    cfg_core_rst_n <= cfg_sync_n;
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_core_rst_n) begin
      cfg_release <= '0;
      cfg_open <= 1'b0;
    end else begin
      cfg_release <= 1'b1;
      cfg_open <= cfg_release[CFG_RELEASE-1];
    end
  end

  assign cfg_port_enable = cfg_open & cfg_sync_n;

endmodule
