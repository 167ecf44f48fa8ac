// Reorder buffer: lane results in, results out in request order.
module tfu_reorder
  import tfu_pkg::*;
#(
  parameter bit LOW_POWER = 1'b0                 // gates the macro's and the slot registers' clocks
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          port_enable,
  input  logic                          scan_en,

  // LANE RESULTS
  input  logic [LANES-1:0]              res_valid,
  input  logic [LANES-1:0][ROB_W-1:0]   res_slot,
  input  logic [LANES-1:0][RES_W-1:0]   res_data,
  input  logic [LANES-1:0]              res_error,
  output logic [LANES-1:0]              res_credit,

  // ALLOCATION
  output logic                          rob_full,
  output logic [ROB_W-1:0]              rob_slot,
  input  logic                          alloc,
  input  logic [RTAG_W-1:0]             alloc_tag,
  input  logic                          alloc_zero,
  input  logic                          alloc_done,
  input  logic                          complete,
  input  logic [ROB_W-1:0]              complete_slot,

  // RESULT PORT
  output logic                          valid,        // gated at the port
  input  logic                          sres_ready,
  output logic [RES_W-1:0]              sres_data,
  output logic [RTAG_W-1:0]             sres_tag,

  // STATUS
  output logic                          error_event,
  output logic                          result_sent
);

  // lane queues
  logic [LANES-1:0]                head_valid;
  logic [LANES-1:0][ROB_W-1:0]     head_slot;
  logic [LANES-1:0][RES_W-1:0]     head_data;
  logic [LANES-1:0]                head_error;
  logic [LANES-1:0]                take;
  logic [LANES-1:0]                match;
  logic [LANES-1:0]                write_grant;
  logic                            write_granted;
  logic [1:0]                      turn;
  logic                            bypass;
  logic                            write;
  logic [ROB_W-1:0]                write_slot;
  logic [RES_W-1:0]                write_data;
  logic [RES_W-1:0]                bypass_data;

  // slots
  logic [ROB_W-1:0]                tail;
  logic [ROB_W-1:0]                head;
  logic [ROB_W:0]                  count;
  logic [ROB_SLOTS-1:0]            slot_valid;
  logic [ROB_SLOTS-1:0]            slot_zero;
  logic [ROB_SLOTS-1:0][RTAG_W-1:0] slot_tag;
  logic                            head_ready;
  logic                            head_zero;
  logic [RTAG_W-1:0]               head_tag;

  // retire
  logic                            read_issue;
  logic                            read_pending;
  logic [RTAG_W-1:0]               pending_tag;
  logic [RES_W-1:0]                read_data;
  logic                            zero_retire;
  logic                            retire;
  logic                            accept;
  logic                            next_valid;
  logic [RES_W-1:0]                next_data;
  logic [RTAG_W-1:0]               next_tag;

  // output stage
  logic                            skid_valid;
  logic [RES_W-1:0]                skid_data;
  logic [RTAG_W-1:0]               skid_tag;
  logic                            pending;
  logic                            load_if_ready;
  logic                            load_if_held;
  logic                            shown_valid;
  logic                            ready_in;

  // LANE RESULT QUEUES
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    tfu_result_queue u_queue (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .res_valid(res_valid[lane]),
      .res_slot(res_slot[lane]),
      .res_data(res_data[lane]),
      .res_error(res_error[lane]),
      .res_credit(res_credit[lane]),
      .take(take[lane]),
      .head_valid(head_valid[lane]),
      .head_slot(head_slot[lane]),
      .head_data(head_data[lane]),
      .head_error(head_error[lane])
    );
  end

  // SLOT STATE
  assign rob_full = count[ROB_W];
  assign rob_slot = tail;
  assign head_ready = slot_valid[head];
  assign head_zero = slot_zero[head];
  assign head_tag = slot_tag[head];

  // TAKE ONE LANE RESULT
  // A result for the head slot goes straight to the output stage when that can take
  // it; otherwise one result a cycle is written round robin.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      match[lane] = head_valid[lane] && head_slot[lane] == head;
    end
    bypass = !read_pending && accept && (|match);
    write_grant = '0;
    write_granted = 1'b0;
    for (int index = 0; index < LANES; index++) begin
      if (!write_granted && head_valid[2'(turn + 2'(index))]) begin
        write_grant[2'(turn + 2'(index))] = 1'b1;
        write_granted = 1'b1;
      end
    end
    write = write_granted && !bypass;
    take = bypass ? match : write_grant;
    write_slot = '0;
    write_data = '0;
    bypass_data = '0;
    error_event = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      write_slot = write_slot | ({ROB_W{write_grant[lane]}} & head_slot[lane]);
      write_data = write_data | ({RES_W{write_grant[lane]}} & head_data[lane]);
      bypass_data = bypass_data | ({RES_W{match[lane]}} & head_data[lane]);
      error_event = error_event | (take[lane] & head_error[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (write && write_grant[lane]) begin
          turn <= 2'(lane + 1);
        end
      end
    end
  end

  // REORDER MACRO
  tfu_sram_64x64 #(
    .CLOCK_GATES(LOW_POWER)
  ) u_rob (
    .clk(clk),
    .scan_en(scan_en),
    .write(write),
    .waddr(write_slot),
    .wdata(write_data),
    .read(read_issue),
    .raddr(head),
    .rdata(read_data)
  );

  // RETIRE
  // The macro keeps its read data until the next read, so it holds a result that the
  // output stage cannot take yet.
  assign accept = !skid_valid;
  assign zero_retire = !read_pending && accept && head_ready && head_zero;
  assign read_issue = head_ready && !head_zero && (!read_pending || accept);
  assign retire = read_issue || zero_retire || bypass;
  assign next_valid = accept && (read_pending || zero_retire || bypass);
  assign next_data = read_pending ? read_data : (bypass ? bypass_data : '0);
  assign next_tag = read_pending ? pending_tag : head_tag;

  if (LOW_POWER) begin : g_slot_gate
    // Each quarter of the slots has a gate for its valid bits and one for its
    // tags. The valid bits' gates also open on the registered core reset, so
    // a reset of the core alone still clears every slot.
    localparam int QUARTER = ROB_SLOTS / 4;

    logic [3:0] valid_clk;
    logic [3:0] tag_clk;
    logic       pending_clk;

    for (genvar quarter = 0; quarter < 4; quarter++) begin : g_quarter
      tfu_clock_gate u_gate_valid (
        .clk(clk),
        .enable(!rst_n
             || ((read_issue || zero_retire) && head[ROB_W-1 -: 2] == 2'(quarter))
             || (write && write_slot[ROB_W-1 -: 2] == 2'(quarter))
             || (alloc && alloc_done && tail[ROB_W-1 -: 2] == 2'(quarter))
             || (complete && complete_slot[ROB_W-1 -: 2] == 2'(quarter))),
        .test_enable(scan_en),
        .gated_clk(valid_clk[quarter])
      );

      tfu_clock_gate u_gate_tag (
        .clk(clk),
        .enable(alloc && tail[ROB_W-1 -: 2] == 2'(quarter)),
        .test_enable(scan_en),
        .gated_clk(tag_clk[quarter])
      );
    end

    tfu_clock_gate u_gate_pending (
      .clk(clk),
      .enable(read_issue),
      .test_enable(scan_en),
      .gated_clk(pending_clk)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tail <= '0;
        head <= '0;
        count <= '0;
        read_pending <= 1'b0;
      end else begin
        tail <= tail + ROB_W'(alloc);
        head <= head + ROB_W'(retire);
        count <= count + (ROB_W+1)'(alloc) - (ROB_W+1)'(retire);
        read_pending <= read_issue || (read_pending && !accept);
      end
    end

    for (genvar slot = 0; slot < ROB_SLOTS; slot++) begin : g_slot
      always_ff @(posedge valid_clk[slot / QUARTER]) begin
        if (!rst_n) begin
          slot_valid[slot] <= 1'b0;
        end else begin
          if ((read_issue || zero_retire) && head == ROB_W'(slot)) begin
            slot_valid[slot] <= 1'b0;
          end
          if (write && write_slot == ROB_W'(slot)) begin
            slot_valid[slot] <= 1'b1;
          end
          if (alloc && alloc_done && tail == ROB_W'(slot)) begin
            slot_valid[slot] <= 1'b1;
          end
          if (complete && complete_slot == ROB_W'(slot)) begin
            slot_valid[slot] <= 1'b1;
          end
        end
      end

      always_ff @(posedge tag_clk[slot / QUARTER]) begin
        if (alloc && tail == ROB_W'(slot)) begin
          slot_zero[slot] <= alloc_zero;
          slot_tag[slot] <= alloc_tag;
        end
      end
    end

    always_ff @(posedge pending_clk) begin
      if (read_issue) begin
        pending_tag <= head_tag;
      end
    end
  end else begin : g_slot_free
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tail <= '0;
        head <= '0;
        count <= '0;
        read_pending <= 1'b0;
        slot_valid <= '0;
      end else begin
        tail <= tail + ROB_W'(alloc);
        head <= head + ROB_W'(retire);
        count <= count + (ROB_W+1)'(alloc) - (ROB_W+1)'(retire);
        read_pending <= read_issue || (read_pending && !accept);
        if (read_issue || zero_retire) begin
          slot_valid[head] <= 1'b0;
        end
        if (write) begin
          slot_valid[write_slot] <= 1'b1;
        end
        if (alloc && alloc_done) begin
          slot_valid[tail] <= 1'b1;
        end
        if (complete) begin
          slot_valid[complete_slot] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (alloc) begin
        slot_zero[tail] <= alloc_zero;
        slot_tag[tail] <= alloc_tag;
      end
      if (read_issue) begin
        pending_tag <= head_tag;
      end
    end
  end

  // OUTPUT REGISTER AND SKID
  // sres_ready only selects between the next states computed for either value.
  assign pending = skid_valid || next_valid;
  assign load_if_ready = !valid || port_enable;
  assign load_if_held = !valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      valid <= sres_ready ? (load_if_ready ? pending : 1'b1) : (load_if_held ? pending : 1'b1);
      skid_valid <= sres_ready ? (!load_if_ready && pending) : (!load_if_held && pending);
    end
  end

  // The output register's gate never sees sres_ready. It opens on every
  // source of a result (skid, macro read, finished head slot, lane queue
  // heads), and ready stays on the data select alone.
  logic output_clk;

  if (LOW_POWER) begin : g_output_gate
    tfu_clock_gate u_gate (
      .clk(clk),
      .enable(skid_valid || read_pending || head_ready || (|head_valid)),
      .test_enable(scan_en),
      .gated_clk(output_clk)
    );
  end else begin : g_output_free
    assign output_clk = clk;
  end

  always_ff @(posedge output_clk) begin
    if (pending && (sres_ready ? load_if_ready : load_if_held)) begin
      sres_data <= skid_valid ? skid_data : next_data;
      sres_tag <= skid_valid ? skid_tag : next_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= next_data;
      skid_tag <= next_tag;
    end
  end

  // RESULTS SENT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shown_valid <= 1'b0;
    end else begin
      shown_valid <= valid & port_enable;
    end
  end

  always_ff @(posedge clk) begin
    ready_in <= sres_ready;
  end

  assign result_sent = shown_valid & ready_in;

endmodule
