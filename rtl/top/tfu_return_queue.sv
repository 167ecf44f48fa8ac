// Cache return port: port register and a six-entry queue with a registered ready.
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

  // Four entries hold the staggered steady state and two cover the cycle by which
  // the registered ready lags.
  localparam int DEPTH = 6;

  logic               valid_in;
  logic [CDATA_W-1:0] data_in;
  logic [CTAG_W-1:0]  tag_in;
  logic               ready_shown;
  logic               accepted;
  logic [2:0]         write_ptr;
  logic [2:0]         read_ptr;
  logic [2:0]         count;
  logic [2:0]         count_next;
  logic [3:0]         reserved_next;
  logic [DEPTH-1:0]   entry_write;
  logic [DEPTH-1:0]   entry_clk;
  logic [CDATA_W-1:0] entry_data [DEPTH];
  logic [CTAG_W-1:0]  entry_tag [DEPTH];

  // PORT REGISTER
  always_ff @(posedge clk) begin
    valid_in <= cret_valid;
    data_in <= cret_data;
    tag_in <= cret_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_shown <= 1'b0;
    end else begin
      ready_shown <= ready & port_enable;
    end
  end

  assign accepted = valid_in & ready_shown;

  // POINTERS AND READY
  assign count_next = count + 3'(accepted) - 3'(pop);
  assign reserved_next = 4'(count_next) + 4'(ready & port_enable);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      ready <= 1'b0;
    end else begin
      if (accepted) begin
        write_ptr <= (write_ptr == 3'(DEPTH - 1)) ? 3'd0 : write_ptr + 3'd1;
      end
      if (pop) begin
        read_ptr <= (read_ptr == 3'(DEPTH - 1)) ? 3'd0 : read_ptr + 3'd1;
      end
      count <= count_next;
      ready <= reserved_next < 4'(DEPTH);
    end
  end

  // ENTRIES
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    assign entry_write[entry] = accepted && write_ptr == 3'(entry);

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
