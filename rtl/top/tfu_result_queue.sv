// Lane result register and the two-entry result queue behind it.
module tfu_result_queue
  import tfu_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // LANE RESULT
  input  logic             res_valid,
  input  logic [ROB_W-1:0] res_slot,
  input  logic [RES_W-1:0] res_data,
  input  logic             res_error,
  output logic             res_credit,

  // QUEUE HEAD
  input  logic             take,
  output logic             head_valid,
  output logic [ROB_W-1:0] head_slot,
  output logic [RES_W-1:0] head_data,
  output logic             head_error
);

  localparam int DEPTH = 2;
  localparam int ENTRY_W = ROB_W + RES_W + 1;

  logic               valid_in;
  logic [ENTRY_W-1:0] entry_in;
  logic               write_ptr;
  logic               read_ptr;
  logic [1:0]         count;
  logic               push;
  logic               pop;
  logic [DEPTH-1:0]   entry_clk;
  logic [ENTRY_W-1:0] entry [DEPTH];
  logic [ENTRY_W-1:0] head;

  // LANE OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_in <= 1'b0;
    end else begin
      valid_in <= res_valid;
    end
  end

  always_ff @(posedge clk) begin
    entry_in <= {res_error, res_slot, res_data};
  end

  // QUEUE
  // An empty queue passes the lane output register straight to its head.
  assign pop = take && count != 2'd0;
  assign push = valid_in && !(take && count == 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
      count <= '0;
      res_credit <= 1'b0;
    end else begin
      write_ptr <= write_ptr ^ push;
      read_ptr <= read_ptr ^ pop;
      count <= count + 2'(push) - 2'(pop);
      res_credit <= take;
    end
  end

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    tfu_clock_gate u_gate (
      .clk(clk),
      .enable(push && write_ptr == 1'(index)),
      .test_enable(scan_en),
      .gated_clk(entry_clk[index])
    );

    logic [ENTRY_W-1:0] stored;

    always_ff @(posedge entry_clk[index]) begin
      stored <= entry_in;
    end

    assign entry[index] = stored;
  end

  assign head_valid = count != 2'd0 || valid_in;
  assign head = (count != 2'd0) ? entry[read_ptr] : entry_in;
  assign {head_error, head_slot, head_data} = head;

endmodule
