// Descriptor read, footprint start address, and dispatch to a lane and walker context.
module tfu_dispatch
  import tfu_pkg::*;
#(
  parameter bit LOW_POWER = 1'b0                 // gates the descriptor registers' clocks
) (
  input  logic                              clk,
  input  logic                              scan_en,
  input  logic                              rst_n,

  // DESCRIPTOR FIFO
  output logic                              fetch,
  input  logic                              fifo_filled,
  input  logic [REQ_W-1:0]                  fifo_data,

  // TEXTURE BASES
  input  logic [3:0][ADDR_W-1:0]            tex_base,

  // WALKER
  input  logic [LANES-1:0]                  context_active,
  output logic [LANES-1:0]                  context_load,
  output logic [ADDR_W-1:0]                 load_addr,
  output logic [15:0]                       load_pitch,
  output logic [3:0]                        load_pairs_m1,
  output logic [3:0]                        load_rows_m1,
  output logic                              weight_start,

  // WEIGHT BROADCAST
  input  logic                              weight_written,

  // REORDER BUFFER
  input  logic                              rob_full,
  input  logic [ROB_W-1:0]                  rob_slot,
  output logic                              alloc,
  output logic [RTAG_W-1:0]                 alloc_tag,
  output logic                              alloc_zero,     // weight load or reserved mode
  output logic                              alloc_done,     // result complete at allocation
  output logic                              complete,
  output logic [ROB_W-1:0]                  complete_slot,
  output logic                              error_event,

  // LANE DESCRIPTORS
  output logic [LANES-1:0]                  dsc_valid,
  output logic [LANES-1:0][TFU_DSC_W-1:0]   dsc_data,
  input  logic [LANES-1:0]                  dsc_credit
);

  // Cycles from the last weight broadcast to the next dispatch, so that the lanes have
  // written the last word before a new descriptor can read the banks.
  localparam int DRAIN = 8;
  localparam int REQ_PITCH_LSB = 96;                  // written by the request stage

  typedef struct packed {
    logic [RTAG_W-1:0] tag;
    logic [1:0]        mode;
    logic [3:0]        width_m1;
    logic [3:0]        height_m1;
    logic [5:0]        hphase;
    logic [5:0]        vphase;
    logic              x0_odd;
    logic [31:0]       coverage;
  } shape_t;

  typedef struct packed {
    shape_t            shape;
    logic [3:0]        pairs_m1;
    logic [15:0]       pitch;
    logic [ADDR_W-1:0] start;
  } entry_t;

  // read stage
  logic              fetched;
  logic              read_valid;
  shape_t            read_shape;
  logic [14:0]       read_column;
  logic [15:0]       read_y0;
  logic [1:0]        read_tex;
  logic [15:0]       read_pitch;

  // product stage
  logic              product_valid;
  shape_t            product_shape;
  logic [3:0]        product_pairs_m1;
  logic [ADDR_W-1:0] product_base;                    // texture base + floor(x0 / 2)
  logic [15:0]       product_pitch;
  logic [3:0][19:0]  product;                         // y0 times each four bits of the pitch
  logic [3:0]        pairs_m1;

  // queue
  logic [ADDR_W-1:0] start;
  entry_t            entry_new;
  entry_t            head;
  entry_t            second;
  logic [1:0]        queue_count;
  logic [1:0]        outstanding;
  logic              pop;

  // dispatch state
  logic [LANES-1:0]  credit_in;
  logic [LANES-1:0][2:0] credits;
  logic [LANES-1:0]  lane_free;
  logic [LANES-1:0]  lane_pick;
  logic              lanes_idle;
  logic              head_valid;
  logic              head_sample;
  logic              head_weight;
  logic              head_reserved;
  logic              weight_busy;
  logic [7:0]        weight_count;
  logic [3:0]        drain;
  logic              draining;

  // READ STAGE
  // The macro output is registered before it is used.
  assign outstanding = 2'(fetched) + 2'(read_valid) + 2'(product_valid) + queue_count;
  assign fetch = fifo_filled & (outstanding < 2'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetched <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      fetched <= fetch;
      read_valid <= fetched;
    end
  end

  always_ff @(posedge clk) begin
    read_shape.tag <= fifo_data[REQ_TAG_LSB +: RTAG_W];
    read_shape.mode <= fifo_data[REQ_MODE_LSB +: 2];
    read_shape.width_m1 <= fifo_data[REQ_WIDTH_LSB +: 4];
    read_shape.height_m1 <= fifo_data[REQ_HEIGHT_LSB +: 4];
    read_shape.hphase <= fifo_data[REQ_HPHASE_LSB +: 6];
    read_shape.vphase <= fifo_data[REQ_VPHASE_LSB +: 6];
    read_shape.x0_odd <= fifo_data[REQ_X0_LSB];
    read_shape.coverage <= fifo_data[REQ_COV_LEFT_LSB +: 32];
    read_column <= fifo_data[REQ_X0_LSB + 1 +: 15];
    read_y0 <= fifo_data[REQ_Y0_LSB +: 16];
    read_tex <= fifo_data[REQ_TEX_LSB +: 2];
    read_pitch <= fifo_data[REQ_PITCH_LSB +: 16];
  end

  // PRODUCT STAGE
  // The row offset y0 * pitch is split into four 16 x 4 products to fit the cycle.
  assign pairs_m1 = 4'(read_shape.width_m1[3:1]) + 4'(read_shape.width_m1[0] & read_shape.x0_odd);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_shape <= read_shape;
    product_pairs_m1 <= pairs_m1;
    product_base <= tex_base[read_tex] + ADDR_W'($signed(read_column));
    product_pitch <= read_pitch;
    for (int part = 0; part < 4; part++) begin
      product[part] <= 20'($signed(read_y0) * $signed({1'b0, read_pitch[4 * part +: 4]}));
    end
  end

  // START ADDRESS
  assign start = product_base
               + ADDR_W'($signed(product[0]))
               + (ADDR_W'($signed(product[1])) << 4)
               + (ADDR_W'($signed(product[2])) << 8)
               + (ADDR_W'($signed(product[3])) << 12);
  assign entry_new = {product_shape, product_pairs_m1, product_pitch, start};

  // DESCRIPTOR QUEUE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + 2'(product_valid) - 2'(pop);
    end
  end

  // The head follows the product stage while the queue is empty, so its gate
  // is open in those cycles as well as at every pop.
  if (LOW_POWER) begin : g_queue_gate
    logic head_clk;
    logic second_clk;

    tfu_clock_gate u_gate_head (
      .clk(clk),
      .enable(queue_count == 2'd0 || pop),
      .test_enable(scan_en),
      .gated_clk(head_clk)
    );

    tfu_clock_gate u_gate_second (
      .clk(clk),
      .enable(queue_count - 2'(pop) == 2'd1),
      .test_enable(scan_en),
      .gated_clk(second_clk)
    );

    always_ff @(posedge head_clk) begin
      if (pop && queue_count == 2'd2) begin
        head <= second;
      end else if (queue_count == 2'd0 || (pop && queue_count == 2'd1)) begin
        head <= entry_new;
      end
    end

    always_ff @(posedge second_clk) begin
      if (queue_count - 2'(pop) == 2'd1) begin
        second <= entry_new;
      end
    end
  end else begin : g_queue_free
    always_ff @(posedge clk) begin
      if (pop && queue_count == 2'd2) begin
        head <= second;
      end else if (queue_count == 2'd0 || (pop && queue_count == 2'd1)) begin
        head <= entry_new;
      end
      if (queue_count - 2'(pop) == 2'd1) begin
        second <= entry_new;
      end
    end
  end

  // LANE CHOICE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= '0;
    end else begin
      credit_in <= dsc_credit;
    end
  end

  always_comb begin
    lanes_idle = ~|context_active;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_free[lane] = !context_active[lane] && credits[lane] != 3'd0;
      lanes_idle = lanes_idle && credits[lane] == 3'(DSC_CREDITS);
    end
  end

  always_comb begin
    lane_pick = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (lane_free[lane]) begin
        lane_pick = '0;
        lane_pick[lane] = 1'b1;
      end
    end
  end

  // DISPATCH DECISION
  assign head_valid = queue_count != 2'd0;
  assign head_sample = head.shape.mode[1] == 1'b0;
  assign head_weight = head.shape.mode == MODE_WEIGHT_LOAD;
  assign head_reserved = head.shape.mode == MODE_RESERVED;

  always_comb begin
    pop = head_valid && !rob_full && !weight_busy;
    if (head_sample) begin
      pop = pop && (|lane_free);
    end
    if (head_weight) begin
      pop = pop && lanes_idle;
    end
  end

  assign context_load = (pop && head_sample) ? lane_pick : '0;
  assign load_addr = head.start;
  assign load_pitch = head.pitch;
  assign load_pairs_m1 = head.pairs_m1;
  assign load_rows_m1 = head.shape.height_m1;
  assign weight_start = pop && head_weight;

  assign alloc = pop;
  assign alloc_tag = head.shape.tag;
  assign alloc_zero = head.shape.mode[1];
  assign alloc_done = head_reserved;
  assign error_event = pop && head_reserved;

  // DESCRIPTOR CREDITS
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!rst_n) begin
        credits[lane] <= 3'(DSC_CREDITS);
      end else begin
        credits[lane] <= credits[lane] - 3'(context_load[lane]) + 3'(credit_in[lane]);
      end
    end
  end

  // LANE DESCRIPTOR REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dsc_valid <= '0;
    end else begin
      dsc_valid <= context_load;
    end
  end

  if (LOW_POWER) begin : g_descriptor_gate
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      logic descriptor_clk;

      tfu_clock_gate u_gate (
        .clk(clk),
        .enable(context_load[lane]),
        .test_enable(scan_en),
        .gated_clk(descriptor_clk)
      );

      always_ff @(posedge descriptor_clk) begin
        if (context_load[lane]) begin
          dsc_data[lane][DSC_MODE_LSB +: 2] <= head.shape.mode;
          dsc_data[lane][DSC_WIDTH_LSB +: 4] <= head.shape.width_m1;
          dsc_data[lane][DSC_HEIGHT_LSB +: 4] <= head.shape.height_m1;
          dsc_data[lane][DSC_HPHASE_LSB +: 6] <= head.shape.hphase;
          dsc_data[lane][DSC_VPHASE_LSB +: 6] <= head.shape.vphase;
          dsc_data[lane][DSC_X0_ODD] <= head.shape.x0_odd;
          dsc_data[lane][DSC_COV_LEFT_LSB +: 32] <= head.shape.coverage;
          dsc_data[lane][DSC_ROB_LSB +: ROB_W] <= rob_slot;
        end
      end
    end
  end else begin : g_descriptor_free
    always_ff @(posedge clk) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (context_load[lane]) begin
          dsc_data[lane][DSC_MODE_LSB +: 2] <= head.shape.mode;
          dsc_data[lane][DSC_WIDTH_LSB +: 4] <= head.shape.width_m1;
          dsc_data[lane][DSC_HEIGHT_LSB +: 4] <= head.shape.height_m1;
          dsc_data[lane][DSC_HPHASE_LSB +: 6] <= head.shape.hphase;
          dsc_data[lane][DSC_VPHASE_LSB +: 6] <= head.shape.vphase;
          dsc_data[lane][DSC_X0_ODD] <= head.shape.x0_odd;
          dsc_data[lane][DSC_COV_LEFT_LSB +: 32] <= head.shape.coverage;
          dsc_data[lane][DSC_ROB_LSB +: ROB_W] <= rob_slot;
        end
      end
    end
  end

  // WEIGHT LOAD
  // The load holds every later request until the lanes have written all 256 words.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_busy <= 1'b0;
      weight_count <= '0;
      draining <= 1'b0;
      drain <= '0;
    end else begin
      if (weight_start) begin
        weight_busy <= 1'b1;
        weight_count <= '0;
      end else if (weight_written) begin
        weight_count <= weight_count + 8'd1;
      end
      if (weight_written && weight_count == 8'd255) begin
        draining <= 1'b1;
        drain <= 4'(DRAIN - 1);
      end else if (draining) begin
        drain <= drain - 4'd1;
      end
      if (complete) begin
        weight_busy <= 1'b0;
        draining <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (weight_start) begin
      complete_slot <= rob_slot;
    end
  end

  assign complete = draining && drain == 4'd0;

endmodule
