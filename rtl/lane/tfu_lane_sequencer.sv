// Footprint walk of the lane: descriptor queue, weight side ahead, texel side in slot order.
module tfu_lane_sequencer
  import tfu_pkg::*;
#(
  parameter bit LOW_POWER = 1'b0                 // gates the running sum's clock
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // DESCRIPTORS
  input  logic                          dsc_valid,
  input  logic [TFU_DSC_W-1:0]          dsc_data,
  output logic                          dsc_retire,

  // WEIGHT BANK READ
  output logic                          bank_read,
  output logic [7:0]                    bank_horizontal_address,
  output logic [7:0]                    bank_vertical_address,

  // PAIR TO THE 2D WEIGHT UNIT
  output logic                          pair_valid,
  output logic                          pair_box,
  output logic                          pair_first,
  output logic                          pair_last,
  output logic [ROB_W-1:0]              pair_slot,
  output logic [1:0]                    pair_tap0,
  output logic [1:0]                    pair_tap1,
  output logic                          pair_tap0_previous,
  output logic [1:0]                    pair_row_tap,
  output logic                          pair_inside0,
  output logic                          pair_inside1,
  output logic [8:0]                    pair_cover0,
  output logic [8:0]                    pair_cover1,
  output logic [8:0]                    pair_row_cover,

  // 2D WEIGHTS
  input  logic                          weight_valid,
  input  logic                          weight_first,
  input  logic                          weight_last,
  input  logic [ROB_W-1:0]              weight_slot,
  input  logic signed [WEIGHT_2D_W-1:0] weight0,
  input  logic signed [WEIGHT_2D_W-1:0] weight1,

  // WEIGHT SUM
  output logic                          sum_valid,
  output logic signed [WSUM_W-1:0]      sum,
  output logic [ROB_W-1:0]              sum_slot,

  // TEXEL FIFO
  output logic [SLOT_W-1:0]             read_slot,
  input  logic                          read_ready,
  output logic                          read,

  // COLUMN WEIGHTS, THE CYCLE BEFORE THE FIFO READ DATA
  output logic                          column_load,
  output logic signed [WEIGHT_2D_W-1:0] column_weight [LANE_COLUMNS/4],

  // TEXELS INTO THE COLUMNS, WITH THE FIFO READ DATA
  output logic                          texel_valid,
  output logic                          texel_first,
  output logic                          texel_last,

  // NORMALIZATION START
  input  logic                          normalize_start
);

  localparam int DSC_DEPTH = DSC_CREDITS;
  localparam int WEIGHT_DEPTH = 10 * LANE_COLUMNS / 8;   // ten cycles of 2D weights ahead of the texels
  localparam int WEIGHT_COUNT_W = $clog2(WEIGHT_DEPTH + 1);
  localparam int RECORDS = 4;                      // weight sums between walk and normalization
  localparam int HELD_SUMS = 2;                    // channel sums waiting for normalization
  localparam int TEXELS = LANE_COLUMNS / 4;        // texels a cycle into the columns
  localparam logic [8:0] FULL_COVER = 9'd256;

  // DESCRIPTOR QUEUE
  // Entry 0 is the sample being walked. It leaves, and its credit returns, when
  // its last pair is issued, because the texel side needs only the queued 2D
  // weights and the banks are no longer read for it.
  logic [TFU_DSC_W-1:0] dsc_queue [DSC_DEPTH];
  logic [2:0]           dsc_count;
  logic                 dsc_pop;
  logic [2:0]           dsc_tail;
  logic                 dsc_clk;

  assign dsc_tail = dsc_count - 3'(dsc_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dsc_count <= '0;
    end else begin
      dsc_count <= dsc_tail + 3'(dsc_valid);
    end
  end

  tfu_clock_gate u_gate_descriptor (
    .clk(clk),
    .enable(dsc_valid || dsc_pop),
    .test_enable(scan_en),
    .gated_clk(dsc_clk)
  );

  always_ff @(posedge dsc_clk) begin
    for (int entry = 0; entry < DSC_DEPTH; entry++) begin
      if (dsc_valid && (dsc_tail == 3'(entry))) begin
        dsc_queue[entry] <= dsc_data;
      end else if (dsc_pop && (entry < DSC_DEPTH - 1)) begin
        dsc_queue[entry] <= dsc_queue[(entry + 1) % DSC_DEPTH];
      end
    end
  end

  assign dsc_retire = dsc_pop;

  // HEAD FIELDS
  logic [TFU_DSC_W-1:0] head;
  logic                 head_box;
  logic [3:0]           width_m1;
  logic [3:0]           height_m1;
  logic [5:0]           horizontal_phase;
  logic [5:0]           vertical_phase;
  logic                 x0_odd;
  logic [7:0]           cover_left;
  logic [7:0]           cover_right;
  logic [7:0]           cover_top;
  logic [7:0]           cover_bottom;
  logic [ROB_W-1:0]     head_slot;

  assign head = dsc_queue[0];
  assign head_box = head[DSC_MODE_LSB +: 2] == MODE_BOX;
  assign width_m1 = head[DSC_WIDTH_LSB +: 4];
  assign height_m1 = head[DSC_HEIGHT_LSB +: 4];
  assign horizontal_phase = head[DSC_HPHASE_LSB +: 6];
  assign vertical_phase = head[DSC_VPHASE_LSB +: 6];
  assign x0_odd = head[DSC_X0_ODD];
  assign cover_left = head[DSC_COV_LEFT_LSB +: 8];
  assign cover_right = head[DSC_COV_RIGHT_LSB +: 8];
  assign cover_top = head[DSC_COV_TOP_LSB +: 8];
  assign cover_bottom = head[DSC_COV_BOTTOM_LSB +: 8];
  assign head_slot = head[DSC_ROB_LSB +: ROB_W];

  // WALK POSITION
  logic [3:0] walk_row;
  logic [3:0] walk_pair;
  logic [3:0] pairs_m1;
  logic       row_end;
  logic       sample_end;
  logic       issue;
  logic [WEIGHT_COUNT_W-1:0] weight_reserved;
  logic [2:0] record_reserved;

  assign pairs_m1 = 4'(({1'b0, width_m1} + 5'(x0_odd)) >> 1);
  assign row_end = walk_pair == pairs_m1;
  assign sample_end = row_end && (walk_row == height_m1);

  // At 4 columns the 2D weight unit takes a pair every other cycle, which is
  // the rate of the texel side.
  assign issue = (dsc_count != 3'd0)
              && (weight_reserved != WEIGHT_COUNT_W'(WEIGHT_DEPTH))
              && (!sample_end || (record_reserved != 3'(RECORDS)))
              && (TEXELS == 2 || !pair_valid);
  assign dsc_pop = issue && sample_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_row <= '0;
      walk_pair <= '0;
    end else if (issue) begin
      if (row_end) begin
        walk_pair <= '0;
        walk_row <= sample_end ? 4'd0 : walk_row + 4'd1;
      end else begin
        walk_pair <= walk_pair + 4'd1;
      end
    end
  end

  // TAPS OF THE PAIR
  // Texel 1 sits at footprint column 2k+1 for even x0 and 2k for odd x0.
  logic [4:0] column1;
  logic [3:0] column0;
  logic       inside0;
  logic       inside1;

  assign column1 = {walk_pair, !x0_odd};
  assign column0 = column1[3:0] - 4'd1;
  assign inside0 = !((walk_pair == 4'd0) && x0_odd);
  assign inside1 = column1 <= {1'b0, width_m1};

  assign bank_read = issue && !head_box;
  assign bank_horizontal_address = {horizontal_phase, column1[3:2]};
  assign bank_vertical_address = {vertical_phase, walk_row[3:2]};

  // BOX EDGE COVERAGE
  function automatic logic [8:0] cover_value(input logic [7:0] code);
    return {1'b0, code} + 9'(code[7]);
  endfunction

  function automatic logic [8:0] single_cover(input logic [8:0] first_edge, input logic [8:0] last_edge);
    logic [9:0] both;
    both = {1'b0, first_edge} + {1'b0, last_edge};
    return both[9:8] != 2'b00 ? 9'(both - 10'd256) : 9'd0;
  endfunction

  function automatic logic [8:0] edge_cover(input logic [3:0] index, input logic [3:0] last_index,
                                           input logic [8:0] first_edge, input logic [8:0] last_edge);
    if (last_index == 4'd0) begin
      return single_cover(first_edge, last_edge);
    end else if (index == 4'd0) begin
      return first_edge;
    end else if (index == last_index) begin
      return last_edge;
    end else begin
      return FULL_COVER;
    end
  endfunction

  logic [8:0] left;
  logic [8:0] right;
  logic [8:0] top;
  logic [8:0] bottom;

  assign left = cover_value(cover_left);
  assign right = cover_value(cover_right);
  assign top = cover_value(cover_top);
  assign bottom = cover_value(cover_bottom);

  // PAIR REGISTER
  logic pair_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= issue;
    end
  end

  tfu_clock_gate u_gate_pair (
    .clk(clk),
    .enable(issue),
    .test_enable(scan_en),
    .gated_clk(pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    if (issue) begin
      pair_box <= head_box;
      pair_first <= (walk_row == 4'd0) && (walk_pair == 4'd0);
      pair_last <= sample_end;
      pair_slot <= head_slot;
      pair_tap0 <= column0[1:0];
      pair_tap1 <= column1[1:0];
      pair_tap0_previous <= column1[1:0] == 2'd0;
      pair_row_tap <= walk_row[1:0];
      pair_inside0 <= inside0;
      pair_inside1 <= inside1;
      pair_cover0 <= edge_cover(column0, width_m1, left, right);
      pair_cover1 <= edge_cover(column1[3:0], width_m1, left, right);
      pair_row_cover <= edge_cover(walk_row, height_m1, top, bottom);
    end
  end

  // WEIGHT SUM
  logic signed [WSUM_W-1:0] running_sum;
  logic signed [WSUM_W-1:0] base_sum;

  assign base_sum = weight_first ? '0 : running_sum;
  assign sum = base_sum + WSUM_W'(weight0) + WSUM_W'(weight1);
  assign sum_valid = weight_valid && weight_last;
  assign sum_slot = weight_slot;

  logic sum_clk;

  if (LOW_POWER) begin : g_sum_gate
    tfu_clock_gate u_gate_sum (
      .clk(clk),
      .enable(weight_valid),
      .test_enable(scan_en),
      .gated_clk(sum_clk)
    );
  end else begin : g_sum_free
    assign sum_clk = clk;
  end

  always_ff @(posedge sum_clk) begin
    if (weight_valid) begin
      running_sum <= sum;
    end
  end

  // 2D WEIGHT QUEUE
  localparam int WEIGHT_PTR_W = $clog2(WEIGHT_DEPTH);   // queue index

  logic signed [WEIGHT_2D_W-1:0] queue_weight0 [WEIGHT_DEPTH];
  logic signed [WEIGHT_2D_W-1:0] queue_weight1 [WEIGHT_DEPTH];
  logic                          queue_first [WEIGHT_DEPTH];
  logic                          queue_last [WEIGHT_DEPTH];
  logic [WEIGHT_PTR_W-1:0]       queue_write;
  logic [WEIGHT_DEPTH-1:0]       queue_read;                 // one-hot
  logic [WEIGHT_PTR_W:0]         queue_count;
  logic                          queue_clk;

  tfu_clock_gate u_gate_queue (
    .clk(clk),
    .enable(weight_valid),
    .test_enable(scan_en),
    .gated_clk(queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (weight_valid) begin
      queue_weight0[queue_write] <= weight0;
      queue_weight1[queue_write] <= weight1;
      queue_first[queue_write] <= weight_first;
      queue_last[queue_write] <= weight_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= WEIGHT_DEPTH'(1);
      queue_count <= '0;
      weight_reserved <= '0;
    end else begin
      if (weight_valid) begin
        queue_write <= queue_write == WEIGHT_PTR_W'(WEIGHT_DEPTH - 1) ? '0 : queue_write + 1'b1;
      end
      if (read) begin
        queue_read <= {queue_read[WEIGHT_DEPTH-2:0], queue_read[WEIGHT_DEPTH-1]};
      end
      queue_count <= queue_count + (WEIGHT_PTR_W + 1)'(weight_valid) - (WEIGHT_PTR_W + 1)'(read);
      weight_reserved <= weight_reserved + WEIGHT_COUNT_W'(issue) - WEIGHT_COUNT_W'(read);
    end
  end

  // QUEUE HEAD
  // The read pointer is one-hot, so no read can pass the last entry. A binary
  // index into a queue that is not a power of two deep could, as far as
  // synthesis and equivalence can tell, and would leave the read undefined.
  logic signed [WEIGHT_2D_W-1:0] head_weight0;
  logic signed [WEIGHT_2D_W-1:0] head_weight1;
  logic                          head_first;
  logic                          head_last;

  always_comb begin
    head_weight0 = '0;
    head_weight1 = '0;
    head_first = 1'b0;
    head_last = 1'b0;
    for (int entry = 0; entry < WEIGHT_DEPTH; entry++) begin
      head_weight0 |= queue_read[entry] ? queue_weight0[entry] : '0;
      head_weight1 |= queue_read[entry] ? queue_weight1[entry] : '0;
      head_first |= queue_read[entry] && queue_first[entry];
      head_last |= queue_read[entry] && queue_last[entry];
    end
  end

  // TEXEL SELECTION
  // A last pair needs a free channel-sum holding entry, so the accumulator
  // never has to stall behind a normalization that waits for its reciprocal.
  logic [1:0] held_free;
  logic       selected_valid;
  logic       read_spacing;

  assign read = (queue_count != '0)
             && read_ready
             && (!head_last || (held_free != 2'd0))
             && !read_spacing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_slot <= '0;
      held_free <= 2'(HELD_SUMS);
      record_reserved <= '0;
    end else begin
      if (read) begin
        read_slot <= read_slot + 1'b1;
      end
      held_free <= held_free - 2'(read && head_last) + 2'(normalize_start);
      record_reserved <= record_reserved + 3'(dsc_pop) - 3'(normalize_start);
    end
  end

  // WEIGHTS BESIDE THE FIFO READ
  logic                          selected_clk;
  logic                          selected_first;
  logic                          selected_last;
  logic signed [WEIGHT_2D_W-1:0] selected_weight0;
  logic signed [WEIGHT_2D_W-1:0] selected_weight1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      selected_valid <= 1'b0;
    end else begin
      selected_valid <= read;
    end
  end

  tfu_clock_gate u_gate_selected (
    .clk(clk),
    .enable(read),
    .test_enable(scan_en),
    .gated_clk(selected_clk)
  );

  always_ff @(posedge selected_clk) begin
    if (read) begin
      selected_first <= head_first;
      selected_last <= head_last;
      selected_weight0 <= head_weight0;
      selected_weight1 <= head_weight1;
    end
  end

  if (TEXELS == 2) begin : g_pair_columns
    assign read_spacing = 1'b0;
    assign column_load = selected_valid;
    assign column_weight[0] = selected_weight0;
    assign column_weight[1] = selected_weight1;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        texel_valid <= 1'b0;
      end else begin
        texel_valid <= selected_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (selected_valid) begin
        texel_first <= selected_first;
        texel_last <= selected_last;
      end
    end
  end else begin : g_texel_columns
    // A pair is selected at most every other cycle and enters the columns as
    // texel 0, then texel 1. The first flag goes with texel 0 and the last
    // flag with texel 1.
    logic selected_second;

    assign read_spacing = selected_valid;
    assign column_load = selected_valid || selected_second;
    assign column_weight[0] = selected_second ? selected_weight1 : selected_weight0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        selected_second <= 1'b0;
        texel_valid <= 1'b0;
      end else begin
        selected_second <= selected_valid;
        texel_valid <= column_load;
      end
    end

    always_ff @(posedge clk) begin
      if (column_load) begin
        texel_first <= selected_first && selected_valid;
        texel_last <= selected_last && selected_second;
      end
    end
  end

endmodule
