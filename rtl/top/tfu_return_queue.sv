// Cache return port: holding input register, head register and a four-entry buffer.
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
  // by which the registered ready lags. The queue is the head register and the
  // buffer behind it.
  localparam int DEPTH = 5;
  localparam int BUFFER = DEPTH - 1;

  logic               input_clk;
  logic               held;                         // input register holds a return
  logic [CDATA_W-1:0] data_in;
  logic [CTAG_W-1:0]  tag_in;
  logic [2:0]         count;                        // head and buffer
  logic               move;
  logic               reserved;
  logic               room;
  logic               head_clk;
  logic               head_load;
  logic               buffer_empty;
  logic               direct;                       // a moving return goes straight to the head
  logic [1:0]         write_ptr;
  logic [1:0]         read_ptr;
  logic [BUFFER-1:0]  entry_write;
  logic [BUFFER-1:0]  entry_clk;
  logic [CDATA_W-1:0] entry_data [BUFFER];
  logic [CTAG_W-1:0]  entry_tag [BUFFER];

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

  // A held return moves only while the queue is not full, so the buffer writes
  // never wait on the grant.
  assign move = held && count != 3'(DEPTH);

  // An open ready counts as a return arriving, which keeps cretN_valid off the path to ready.
  assign reserved = (ready & port_enable) || (held && !move);
  assign room = count + 3'(move) < 3'(DEPTH);

  // HEAD REGISTER
  // The head is loaded whenever it pops or is empty, from the buffer if that holds a
  // return and else from the input register. Only the gate enable waits on the grant.
  // The head is empty only while the buffer is.
  assign buffer_empty = count <= 3'd1;
  assign head_load = pop || !head_valid;
  assign direct = head_load && buffer_empty;

  tfu_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= buffer_empty ? data_in : entry_data[read_ptr];
    head_tag <= buffer_empty ? tag_in : entry_tag[read_ptr];
  end

  // POINTERS AND READY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
      head_valid <= 1'b0;
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      ready <= 1'b0;
    end else begin
      held <= (ready & port_enable) ? cret_valid : held && !move;
      if (head_load) begin
        head_valid <= !buffer_empty || move;
      end
      if (move && !direct) begin
        write_ptr <= write_ptr + 2'd1;
      end
      if (head_load && !buffer_empty) begin
        read_ptr <= read_ptr + 2'd1;
      end
      count <= count + 3'(move) - 3'(pop);
      ready <= !reserved || room || pop;
    end
  end

  // BUFFER
  // A moving return is also written here when it goes straight to the head. The write
  // pointer then stays, so the copy is never read, and the write needs no grant.
  for (genvar entry = 0; entry < BUFFER; entry++) begin : g_entry
    assign entry_write[entry] = move && write_ptr == 2'(entry);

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

endmodule
