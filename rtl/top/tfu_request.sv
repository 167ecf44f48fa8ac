// Sample request port and the descriptor FIFO in two register-file macros.
module tfu_request
  import tfu_pkg::*;
#(
  parameter bit LOW_POWER = 1'b0                 // gates the macros' clocks
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             rst_n,
  input  logic             port_enable,

  // SAMPLE REQUEST PORT
  input  logic             sreq_valid,
  output logic             ready,                     // gated at the port
  input  logic [REQ_W-1:0] sreq_data,

  // TEXTURE PITCH
  input  logic [3:0][15:0] tex_pitch,

  // DESCRIPTOR READ
  input  logic             fetch,
  output logic             fifo_filled,
  output logic [REQ_W-1:0] fifo_data,                 // valid the cycle after fetch

  // STATUS
  output logic             accepted
);

  localparam int PTR_W = 7;
  localparam int DEPTH = 1 << PTR_W;

  logic             valid_in;
  logic [95:0]      data_in;                        // the reserved bits are not kept
  logic [63:0]      word_low;
  logic [63:0]      word_high;
  logic             ready_shown;
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic [PTR_W:0]   count;
  logic [PTR_W:0]   count_next;
  logic [PTR_W+1:0] reserved_next;

  // PORT REGISTER
  always_ff @(posedge clk) begin
    valid_in <= sreq_valid;
    data_in <= sreq_data[95:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_shown <= 1'b0;
    end else begin
      ready_shown <= ready & port_enable;
    end
  end

  assign accepted = valid_in & ready_shown;

  // OCCUPANCY AND READY
  // A request can still arrive at the next edge and another one behind it, because
  // the ready output comes from a register.
  assign count_next = count + (PTR_W+1)'(accepted) - (PTR_W+1)'(fetch);
  assign reserved_next = (PTR_W+2)'(count_next) + (PTR_W+2)'(ready & port_enable);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      ready <= 1'b0;
    end else begin
      write_ptr <= write_ptr + PTR_W'(accepted);
      read_ptr <= read_ptr + PTR_W'(fetch);
      count <= count_next;
      ready <= reserved_next < (PTR_W+2)'(DEPTH);
    end
  end

  assign fifo_filled = count != '0;

  // FIFO WORDS
  // The pitch of the request's texture goes into bits that the request leaves
  // reserved, which takes its selection out of the dispatcher's multiply stage.
  assign word_low = data_in[63:0];
  assign word_high = {16'd0, tex_pitch[data_in[REQ_TEX_LSB +: 2]], data_in[95:64]};

  // FIFO MACROS
  tfu_sram_128x64 #(
    .CLOCK_GATES(LOW_POWER)
  ) u_dfifo_low (
    .clk(clk),
    .scan_en(scan_en),
    .write(accepted),
    .waddr(write_ptr),
    .wdata(word_low),
    .read(fetch),
    .raddr(read_ptr),
    .rdata(fifo_data[63:0])
  );

  tfu_sram_128x64 #(
    .CLOCK_GATES(LOW_POWER)
  ) u_dfifo_high (
    .clk(clk),
    .scan_en(scan_en),
    .write(accepted),
    .waddr(write_ptr),
    .wdata(word_high),
    .read(fetch),
    .raddr(read_ptr),
    .rdata(fifo_data[127:64])
  );

endmodule
