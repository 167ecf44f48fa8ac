// Cache return port: holding input register and a five-entry queue with a registered ready.
module tfu_return_queue
  import tfu_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               port_enable,
  input  logic               scan_en,

  // CACHE RETURN PORT
  input  logic               cret_valid,
  output logic               ready,                   // gated at the port
  input  logic [CDATA_W-1:0] cret_data,
  input  logic [CTAG_W-1:0]  cret_tag,

  // QUEUE HEAD
  input  logic               pop,
  output logic               head_valid,
  output logic [CDATA_W-1:0] head_data,
  output logic [CTAG_W-1:0]  head_tag
);

  // The input register holds a return until the queue has room, so the port holds
  // six returns in all: four for the staggered steady state and two for the cycle
  // by which the registered ready lags.
  localparam int DEPTH = 5;

  logic               input_clk;
  logic               held;                         // input register holds a return
  logic [CDATA_W-1:0] data_in;
  logic [CTAG_W-1:0]  tag_in;
  logic               move;
  logic               reserved;
  logic               room;
  logic [2:0]         write_ptr;
  logic [2:0]         read_ptr;
  logic [2:0]         count;
  logic [DEPTH-1:0]   entry_write;
  logic [DEPTH-1:0]   entry_clk;
  logic [CDATA_W-1:0] entry_data [DEPTH];
  logic [CTAG_W-1:0]  entry_tag [DEPTH];

  // INPUT REGISTER
  // It loads whenever ready is high. Ready is raised only when the register will be
  // empty or will move into the queue at that edge, whether or not the head pops.
  tfu_clock_gate u_input_gate (
    .clk(clk),
    .enable(ready),
    .test_enable(scan_en),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    data_in <= cret_data;
    tag_in <= cret_tag;
  end

  // A held return moves only while the queue is not full, so the entry writes
  // never wait on the grant.
  assign move = held && count != 3'(DEPTH);

  // An open ready counts as a return arriving, which keeps cretN_valid off the path to ready.
  assign reserved = (ready & port_enable) || (held && !move);
  assign room = count + 3'(move) < 3'(DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      ready <= 1'b0;
    end else begin
      held <= (ready & port_enable) ? cret_valid : held && !move;
      if (move) begin
        write_ptr <= (write_ptr == 3'(DEPTH - 1)) ? 3'd0 : write_ptr + 3'd1;
      end
      if (pop) begin
        read_ptr <= (read_ptr == 3'(DEPTH - 1)) ? 3'd0 : read_ptr + 3'd1;
      end
      count <= count + 3'(move) - 3'(pop);
      ready <= !reserved || room || pop;
    end
  end

  // ENTRIES
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    assign entry_write[entry] = move && write_ptr == 3'(entry);

    tfu_clock_gate u_gate (
      .clk(clk),
      .enable(entry_write[entry]),
      .test_enable(scan_en),
      .gated_clk(entry_clk[entry])
    );

    logic [CDATA_W-1:0] stored_data;
    logic [CTAG_W-1:0]  stored_tag;

    always_ff @(posedge entry_clk[entry]) begin
      stored_data <= data_in;
      stored_tag <= tag_in;
    end

    assign entry_data[entry] = stored_data;
    assign entry_tag[entry] = stored_tag;
  end

  assign head_valid = count != 3'd0;
  assign head_data = entry_data[read_ptr];
  assign head_tag = entry_tag[read_ptr];

endmodule
