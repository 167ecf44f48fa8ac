// Cache request port: output register with a one-entry skid behind it.
module tfu_cache_request
  import tfu_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              port_enable,

  // WALKER
  input  logic              request_valid,
  input  logic [ADDR_W-1:0] request_addr,
  input  logic [CTAG_W-1:0] request_tag,
  output logic              free,                     // a request can be taken this cycle

  // CACHE REQUEST PORT
  output logic              valid,                    // gated at the port
  input  logic              creq_ready,
  output logic [ADDR_W-1:0] creq_addr,
  output logic [CTAG_W-1:0] creq_tag
);

  logic              skid_valid;
  logic [ADDR_W-1:0] skid_addr;
  logic [CTAG_W-1:0] skid_tag;
  logic              pending;
  logic              sent_if_ready;
  logic              valid_if_ready;
  logic              valid_if_held;
  logic              skid_if_ready;
  logic              skid_if_held;
  logic              load_if_ready;
  logic              load_if_held;
  logic [ADDR_W-1:0] next_addr;
  logic [CTAG_W-1:0] next_tag;

  assign free = !skid_valid;

  // NEXT STATE FOR BOTH VALUES OF READY
  // creq_ready only selects between the two, so the port sees one mux.
  assign sent_if_ready = valid & port_enable;
  assign pending = skid_valid || request_valid;
  assign load_if_ready = !valid || sent_if_ready;
  assign load_if_held = !valid;
  assign valid_if_ready = load_if_ready ? pending : 1'b1;
  assign valid_if_held = load_if_held ? pending : 1'b1;
  assign skid_if_ready = load_if_ready ? 1'b0 : pending;
  assign skid_if_held = load_if_held ? 1'b0 : pending;
  assign next_addr = skid_valid ? skid_addr : request_addr;
  assign next_tag = skid_valid ? skid_tag : request_tag;

  // OUTPUT REGISTER AND SKID
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      valid <= creq_ready ? valid_if_ready : valid_if_held;
      skid_valid <= creq_ready ? skid_if_ready : skid_if_held;
    end
  end

  always_ff @(posedge clk) begin
    if (pending && (creq_ready ? load_if_ready : load_if_held)) begin
      creq_addr <= next_addr;
      creq_tag <= next_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_addr <= request_addr;
      skid_tag <= request_tag;
    end
  end

endmodule
