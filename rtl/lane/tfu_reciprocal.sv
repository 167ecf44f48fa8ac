// Exact reciprocal of each weight sum by restoring radix-4 division, two digits a cycle.
module tfu_reciprocal
  import tfu_pkg::*;
#(
  parameter bit LOW_POWER = 1'b0                 // gates the records' clocks
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // WEIGHT SUMS IN SAMPLE ORDER
  input  logic                      sum_valid,
  input  logic signed [WSUM_W-1:0]  sum,
  input  logic [ROB_W-1:0]          sum_slot,

  // RECIPROCALS IN SAMPLE ORDER
  output logic                      ready,
  output logic [RECIP_W-1:0]        reciprocal,      // floor(2^48 / m), 0 for an error
  output logic [4:0]                exponent,        // floor(log2 sum)
  output logic                      error,           // sum <= 0
  output logic [ROB_W-1:0]          slot,
  input  logic                      pop
);

  localparam int RECORDS = 4;
  localparam int MANT_W = RECIP_W;                   // m, 2^24 <= m < 2^25
  localparam int DIGIT_STEPS = 6;                    // two digits, 24 quotient bits
  localparam logic [1:0] EMPTY = 2'd0;
  localparam logic [1:0] SUM_READY = 2'd1;
  localparam logic [1:0] DONE = 2'd2;

  // RECORDS
  // A record holds a sample's weight sum, then its reciprocal. The sequencer
  // reserves one before the sum arrives, so a free record is always there.
  logic [WSUM_W-1:0] record_value [RECORDS];
  logic [4:0]        record_exponent [RECORDS];
  logic              record_error [RECORDS];
  logic [ROB_W-1:0]  record_slot [RECORDS];
  logic [1:0]        record_state [RECORDS];
  logic [1:0]        write_index;
  logic [1:0]        divide_index;
  logic [1:0]        read_index;

  // DIVIDER CONTROL
  logic       busy;
  logic [2:0] step;
  logic       start;
  logic       finish;

  assign start = !busy && (record_state[divide_index] == SUM_READY);
  assign finish = busy && (step == 3'(DIGIT_STEPS - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
    end else if (start) begin
      busy <= 1'b1;
      step <= '0;
    end else if (finish) begin
      busy <= 1'b0;
    end else if (busy) begin
      step <= step + 3'd1;
    end
  end

  // NORMALIZE THE SUM
  logic [WSUM_W-1:0] start_sum;
  logic              start_error;
  logic [4:0]        start_exponent;
  logic [MANT_W-1:0] start_divisor;
  logic              start_power;                    // m = 2^24, so R = 2^24

  assign start_sum = record_value[divide_index];
  assign start_error = start_sum[WSUM_W-1] || (start_sum == '0);

  always_comb begin
    start_exponent = '0;
    for (int bit_index = 0; bit_index < MANT_W; bit_index++) begin
      if (start_sum[bit_index]) begin
        start_exponent = 5'(bit_index);
      end
    end
  end

  assign start_divisor = start_sum[MANT_W-1:0] << (5'(MANT_W - 1) - start_exponent);
  assign start_power = start_divisor[MANT_W-2:0] == '0;

  // DIGIT STEP
  function automatic logic [MANT_W+1:0] radix4(input logic [MANT_W-1:0] remainder,
                                               input logic [MANT_W-1:0] divisor,
                                               input logic [MANT_W+1:0] divisor3);
    logic [MANT_W+1:0] shifted;
    logic [MANT_W+2:0] less1;
    logic [MANT_W+2:0] less2;
    logic [MANT_W+2:0] less3;
    shifted = {remainder, 2'b00};
    less1 = {1'b0, shifted} - {3'b000, divisor};
    less2 = {1'b0, shifted} - {2'b00, divisor, 1'b0};
    less3 = {1'b0, shifted} - {1'b0, divisor3};
    if (!less3[MANT_W+2]) begin
      return {2'd3, less3[MANT_W-1:0]};
    end else if (!less2[MANT_W+2]) begin
      return {2'd2, less2[MANT_W-1:0]};
    end else if (!less1[MANT_W+2]) begin
      return {2'd1, less1[MANT_W-1:0]};
    end else begin
      return {2'd0, shifted[MANT_W-1:0]};
    end
  endfunction

  // DIVIDER DATA PATH
  logic [MANT_W-1:0]   divisor;
  logic [MANT_W+1:0]   divisor3;
  logic [MANT_W-1:0]   remainder;
  logic [MANT_W-6:0]   quotient;                   // digits of the earlier steps
  logic                power;
  logic [4:0]          work_exponent;
  logic                work_error;
  logic [MANT_W+1:0]   first_digit;
  logic [MANT_W+1:0]   second_digit;
  logic [MANT_W-2:0]   quotient_next;
  logic                divider_clk;

  assign first_digit = radix4(remainder, divisor, divisor3);
  assign second_digit = radix4(first_digit[MANT_W-1:0], divisor, divisor3);
  assign quotient_next = {quotient, first_digit[MANT_W+1:MANT_W], second_digit[MANT_W+1:MANT_W]};

  tfu_clock_gate u_gate_divider (
    .clk(clk),
    .enable(start || busy),
    .test_enable(scan_en),
    .gated_clk(divider_clk)
  );

  always_ff @(posedge divider_clk) begin
    if (start) begin
      divisor <= start_divisor;
      divisor3 <= {2'b00, start_divisor} + {1'b0, start_divisor, 1'b0};
      remainder <= start_power ? '0 : MANT_W'(1) << (MANT_W - 1);
      quotient <= '0;
      power <= start_power;
      work_exponent <= start_exponent;
      work_error <= start_error;
    end else if (busy) begin
      remainder <= second_digit[MANT_W-1:0];
      quotient <= quotient_next[MANT_W-6:0];
    end
  end

  // RECORD UPDATE
  logic head_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      divide_index <= '0;
      read_index <= '0;
    end else begin
      if (sum_valid) begin
        write_index <= write_index + 2'd1;
      end
      if (finish) begin
        divide_index <= divide_index + 2'd1;
      end
      if (head_load) begin
        read_index <= read_index + 2'd1;
      end
    end
  end

  for (genvar index = 0; index < RECORDS; index++) begin : g_record
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        record_state[index] <= EMPTY;
      end else if (sum_valid && (write_index == 2'(index))) begin
        record_state[index] <= SUM_READY;
      end else if (finish && (divide_index == 2'(index))) begin
        record_state[index] <= DONE;
      end else if (head_load && (read_index == 2'(index))) begin
        record_state[index] <= EMPTY;
      end
    end

    logic record_clk;

    // Each gated record is held in registers of its own, because records of
    // one array on four gated clocks read as a memory with four write clocks,
    // which the sign-off RTL reader cannot map to registers.
    if (LOW_POWER) begin : g_gate
      logic [WSUM_W-1:0] held_value;
      logic [4:0]        held_exponent;
      logic              held_error;
      logic [ROB_W-1:0]  held_slot;

      tfu_clock_gate u_gate (
        .clk(clk),
        .enable((sum_valid && (write_index == 2'(index))) || (finish && (divide_index == 2'(index)))),
        .test_enable(scan_en),
        .gated_clk(record_clk)
      );

      always_ff @(posedge record_clk) begin
        if (sum_valid && (write_index == 2'(index))) begin
          held_value <= sum;
          held_slot <= sum_slot;
        end else if (finish && (divide_index == 2'(index))) begin
          held_value <= work_error ? '0 : WSUM_W'({power, quotient_next});
          held_exponent <= work_error ? 5'd0 : work_exponent;
          held_error <= work_error;
        end
      end

      assign record_value[index] = held_value;
      assign record_exponent[index] = held_exponent;
      assign record_error[index] = held_error;
      assign record_slot[index] = held_slot;
    end else begin : g_free
      assign record_clk = clk;

      always_ff @(posedge record_clk) begin
        if (sum_valid && (write_index == 2'(index))) begin
          record_value[index] <= sum;
          record_slot[index] <= sum_slot;
        end else if (finish && (divide_index == 2'(index))) begin
          record_value[index] <= work_error ? '0 : WSUM_W'({power, quotient_next});
          record_exponent[index] <= work_error ? 5'd0 : work_exponent;
          record_error[index] <= work_error;
        end
      end
    end
  end

  // HEAD REGISTER
  // The oldest reciprocal waits in a register, so the normalization
  // multipliers start from a flop rather than from the record select.
  logic head_clk;

  assign head_load = (!ready || pop) && (record_state[read_index] == DONE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else if (head_load) begin
      ready <= 1'b1;
    end else if (pop) begin
      ready <= 1'b0;
    end
  end

  tfu_clock_gate u_gate_head (
    .clk(clk),
    .enable(head_load),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (head_load) begin
      reciprocal <= record_value[read_index][RECIP_W-1:0];
      exponent <= record_exponent[read_index];
      error <= record_error[read_index];
      slot <= record_slot[read_index];
    end
  end

endmodule
