// Footprint walker: one context per lane and the weight-load context, one step a cycle.
module tfu_walker
  import tfu_pkg::*;
#(
  parameter bit LOW_POWER = 1'b0                 // gates the weight context's clock
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // DISPATCH
  input  logic [LANES-1:0]                  context_load,
  input  logic [ADDR_W-1:0]                 load_addr,
  input  logic [15:0]                       load_pitch,
  input  logic [3:0]                        load_pairs_m1,
  input  logic [3:0]                        load_rows_m1,
  output logic [LANES-1:0]                  context_active,
  input  logic                              weight_start,
  input  logic [ADDR_W-1:0]                 weight_base,

  // FIFO CREDITS
  input  logic [LANES-1:0]                  crd_return,
  output logic [LANES-1:0]                  credit_returned,

  // CACHE REQUEST PORTS
  input  logic [PORTS-1:0]                  port_free,
  output logic [PORTS-1:0]                  request_valid,
  output logic [PORTS-1:0][ADDR_W-1:0]      request_addr,
  output logic [PORTS-1:0][CTAG_W-1:0]      request_tag
);

  // A lane takes LANE_COLUMNS / 2 texels a cycle, so a step of four pairs lasts this long.
  localparam int PACE = 32 / LANE_COLUMNS;
  localparam int WEIGHT_PACE = 4;                     // one broadcast a cycle
  localparam int HIGH_W = ADDR_W - 2;

  typedef logic [HIGH_W-1:0] high_t;

  // lane contexts
  logic [LANES-1:0]              active;
  logic [LANES-1:0][ADDR_W-1:0]  next_addr;
  logic [LANES-1:0][1:0]         first_port;          // copy of next_addr[1:0] for the grant alone
  logic [LANES-1:0][ADDR_W-1:0]  row_addr;
  logic [LANES-1:0][15:0]        pitch;
  logic [LANES-1:0][3:0]         row_left;            // pairs left in the current row
  logic [LANES-1:0][3:0]         rows_left;           // rows after the current one
  logic [LANES-1:0][6:0]         credits;
  logic [LANES-1:0][SLOT_W-1:0]  slot;
  logic [LANES-1:0][2:0]         pace;
  logic [LANES-1:0][HIGH_W-1:0]  high_inc;            // next_addr[ADDR_W-1:2] + 1

  // weight context
  logic                          weight_active;
  logic [ADDR_W-1:0]             weight_addr;
  logic [7:0]                    weight_index;
  high_t                         weight_high_inc;     // weight_addr[ADDR_W-1:2] + 1
  logic [2:0]                    weight_pace;

  // step
  logic [LANES-1:0][2:0]         step_pairs;
  logic [LANES-1:0]              credit_pass;
  logic [LANES-1:0][2:0]         pairs;
  logic [LANES-1:0][PORTS-1:0]   port_mask;
  logic [LANES-1:0][PORTS-1:0][1:0] pair_offset;
  logic [LANES-1:0]              eligible;
  logic [LANES-1:0]              grant;
  logic                          lane_granted;
  logic [1:0]                    turn;
  logic                          weight_grant;
  logic [PORTS-1:0][1:0]         weight_offset;
  logic [LANES-1:0]              ends_row;
  logic [LANES-1:0][ADDR_W-1:0]  row_next;
  logic [LANES-1:0][ADDR_W-1:0]  addr_next;
  logic [LANES-1:0]              high_carry;
  logic [LANES-1:0][HIGH_W-1:0]  row_high_inc;
  logic [LANES-1:0][HIGH_W-1:0]  high_inc_next;
  logic [LANES-1:0][6:0]         credits_kept;
  logic [LANES-1:0][6:0]         credits_taken;

  // RETURNED CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_returned <= '0;
    end else begin
      credit_returned <= crd_return;
    end
  end

  // STEP OF EACH CONTEXT
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign step_pairs[lane] = (row_left[lane] > 4'd4) ? 3'd4 : row_left[lane][2:0];

    tfu_credit_check u_credit_check (
      .free_credits(credits[lane]),
      .step_pairs(step_pairs[lane]),
      .issue(credit_pass[lane]),
      .pairs(pairs[lane])
    );
  end

  // Pair k of a step goes to port (first port + k) mod 4, so the pairs of a step
  // never share a port.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int port = 0; port < PORTS; port++) begin
        pair_offset[lane][port] = 2'(port) - next_addr[lane][1:0];
        port_mask[lane][port] = {1'b0, 2'(port) - first_port[lane]} < pairs[lane];
      end
      eligible[lane] = active[lane]
                    && pace[lane] == 3'd0
                    && credit_pass[lane]
                    && (&(~port_mask[lane] | port_free));
    end
  end

  // ROUND ROBIN
  always_comb begin
    grant = '0;
    lane_granted = 1'b0;
    for (int index = 0; index < LANES; index++) begin
      if (!lane_granted && eligible[2'(turn + 2'(index))]) begin
        grant[2'(turn + 2'(index))] = 1'b1;
        lane_granted = 1'b1;
      end
    end
  end

  // Weight steps run only while every lane context is idle; the priority below
  // just keeps the two apart.
  assign weight_grant = weight_active && weight_pace == 3'd0 && (&port_free) && !lane_granted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (grant[lane]) begin
          turn <= 2'(lane + 1);
        end
      end
    end
  end

  // CONTEXT UPDATE
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      ends_row[lane] = {1'b0, pairs[lane]} == row_left[lane];
      row_next[lane] = row_addr[lane] + ADDR_W'(pitch[lane]);
      row_high_inc[lane] = row_next[lane][ADDR_W-1:2] + high_t'(1);
      high_inc_next[lane] = high_inc[lane] + high_t'(1);
      credits_kept[lane] = credits[lane] + 7'(credit_returned[lane]);
      credits_taken[lane] = credits_kept[lane] - 7'(pairs[lane]);
      {high_carry[lane], addr_next[lane][1:0]} = 3'(next_addr[lane][1:0]) + pairs[lane];
      addr_next[lane][ADDR_W-1:2] = high_carry[lane] ? high_inc[lane] : next_addr[lane][ADDR_W-1:2];
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!rst_n) begin
        active[lane] <= 1'b0;
        credits[lane] <= 7'(FIFO_CREDITS);
        slot[lane] <= '0;
        pace[lane] <= '0;
      end else begin
        if (context_load[lane]) begin
          active[lane] <= 1'b1;
        end else if (grant[lane] && ends_row[lane] && rows_left[lane] == 4'd0) begin
          active[lane] <= 1'b0;
        end
        credits[lane] <= grant[lane] ? credits_taken[lane] : credits_kept[lane];
        if (grant[lane]) begin
          slot[lane] <= slot[lane] + SLOT_W'(pairs[lane]);
          pace[lane] <= 3'(PACE - 1);
        end else if (pace[lane] != 3'd0) begin
          pace[lane] <= pace[lane] - 3'd1;
        end
      end
    end
  end

  // CONTEXT REGISTERS
  // Each context is clock gated by its load or its grant, so that the late grant
  // drives one gate enable rather than the select of every context register.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_context
    logic              step_clk;
    logic              shape_clk;
    logic [ADDR_W-1:0] next_addr_q;
    logic [1:0]        first_port_q;
    logic [HIGH_W-1:0] high_inc_q;
    logic [ADDR_W-1:0] row_addr_q;
    logic [15:0]       pitch_q;
    logic [3:0]        pairs_m1_q;
    logic [3:0]        row_left_q;
    logic [3:0]        rows_left_q;

    tfu_clock_gate u_step_gate (
      .clk(clk),
      .enable(context_load[lane] | grant[lane]),
      .test_enable(scan_en),
      .gated_clk(step_clk)
    );

    tfu_clock_gate u_shape_gate (
      .clk(clk),
      .enable(context_load[lane]),
      .test_enable(scan_en),
      .gated_clk(shape_clk)
    );

    always_ff @(posedge shape_clk) begin
      pitch_q <= load_pitch;
      pairs_m1_q <= load_pairs_m1;
    end

    always_ff @(posedge step_clk) begin
      if (context_load[lane]) begin
        next_addr_q <= load_addr;
        first_port_q <= load_addr[1:0];
        high_inc_q <= load_addr[ADDR_W-1:2] + high_t'(1);
        row_addr_q <= load_addr;
        row_left_q <= load_pairs_m1 + 4'd1;
        rows_left_q <= load_rows_m1;
      end else if (ends_row[lane]) begin
        next_addr_q <= row_next[lane];
        first_port_q <= row_next[lane][1:0];
        high_inc_q <= row_high_inc[lane];
        row_addr_q <= row_next[lane];
        row_left_q <= pairs_m1_q + 4'd1;
        rows_left_q <= rows_left_q - 4'd1;
      end else begin
        next_addr_q <= addr_next[lane];
        first_port_q <= addr_next[lane][1:0];
        high_inc_q <= high_carry[lane] ? high_inc_next[lane] : high_inc_q;
        row_left_q <= row_left_q - 4'(pairs[lane]);
      end
    end

    assign next_addr[lane] = next_addr_q;
    assign first_port[lane] = first_port_q;
    assign high_inc[lane] = high_inc_q;
    assign row_addr[lane] = row_addr_q;
    assign pitch[lane] = pitch_q;
    assign row_left[lane] = row_left_q;
    assign rows_left[lane] = rows_left_q;
  end

  assign context_active = active;

  // WEIGHT CONTEXT
  // Pair i of the table is fetched from WEIGHT_BASE + i with tag {1, i}.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_active <= 1'b0;
      weight_pace <= '0;
    end else begin
      if (weight_start) begin
        weight_active <= 1'b1;
      end else if (weight_grant && weight_index == 8'd252) begin
        weight_active <= 1'b0;
      end
      if (weight_grant) begin
        weight_pace <= 3'(WEIGHT_PACE - 1);
      end else if (weight_pace != 3'd0) begin
        weight_pace <= weight_pace - 3'd1;
      end
    end
  end

  // The weight grant waits on the lane grant, so the gate is opened by the
  // start and the active flag instead, for the whole weight load.
  logic weight_clk;

  if (LOW_POWER) begin : g_weight_gate
    tfu_clock_gate u_gate (
      .clk(clk),
      .enable(weight_start || weight_active),
      .test_enable(scan_en),
      .gated_clk(weight_clk)
    );
  end else begin : g_weight_free
    assign weight_clk = clk;
  end

  always_ff @(posedge weight_clk) begin
    if (weight_start) begin
      weight_addr <= weight_base;
      weight_high_inc <= weight_base[ADDR_W-1:2] + high_t'(1);
      weight_index <= '0;
    end else if (weight_grant) begin
      weight_addr <= {weight_high_inc, weight_addr[1:0]};
      weight_high_inc <= weight_high_inc + high_t'(1);
      weight_index <= weight_index + 8'd4;
    end
  end

  // PORT REQUESTS
  // The grants are one-hot, so every field is an AND-OR of the contexts' candidates.
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      weight_offset[port] = 2'(port) - weight_addr[1:0];
      request_valid[port] = weight_grant;
      request_addr[port][1:0] = 2'(port);
      request_addr[port][ADDR_W-1:2] = {HIGH_W{weight_grant}}
                                     & ((2'(port) < weight_addr[1:0]) ? weight_high_inc : weight_addr[ADDR_W-1:2]);
      request_tag[port] = {CTAG_W{weight_grant}} & {1'b1, weight_index + 8'(weight_offset[port])};
      for (int lane = 0; lane < LANES; lane++) begin
        request_valid[port] = request_valid[port] | (grant[lane] & port_mask[lane][port]);
        request_addr[port][ADDR_W-1:2] = request_addr[port][ADDR_W-1:2]
                                       | ({HIGH_W{grant[lane]}}
                                          & ((2'(port) < next_addr[lane][1:0]) ? high_inc[lane] : next_addr[lane][ADDR_W-1:2]));
        request_tag[port] = request_tag[port]
                          | ({CTAG_W{grant[lane]}} & {1'b0, 2'(lane), slot[lane] + SLOT_W'(pair_offset[lane][port])});
      end
    end
  end

endmodule
