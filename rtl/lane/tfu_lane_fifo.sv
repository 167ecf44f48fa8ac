// Slot-addressed texel FIFO with a bypass into the read register.
module tfu_lane_fifo
  import tfu_pkg::*;
#(
  parameter bit LOW_POWER = 1'b0                 // gates the macros' and the slot valid bits' clocks
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // WRITE FROM THE LANE INPUT REGISTER
  input  logic                  write,
  input  logic [SLOT_W-1:0]     write_slot,
  input  logic [CDATA_W-1:0]    write_data,

  // IN-ORDER READ
  input  logic [SLOT_W-1:0]     read_slot,
  output logic                  read_ready,           // read_slot holds a pair or is being written
  input  logic                  read,
  output logic [TEXEL_W*LANE_COLUMNS/4-1:0] read_data  // two cycles after read
);

  localparam int TEXELS = LANE_COLUMNS / 4;        // texels a cycle into the columns

  // SLOT VALID BITS
  logic [FIFO_SLOTS-1:0] slot_valid;
  logic                  bypass;

  assign bypass = write && (write_slot == read_slot);
  assign read_ready = slot_valid[read_slot] || bypass;

  if (LOW_POWER) begin : g_valid_gate
    // One gate for each quarter of the slots. The enable takes the lane's
    // registered reset, so a reset of the lane still clears every slot.
    localparam int QUARTER = FIFO_SLOTS / 4;

    logic [3:0] valid_clk;

    for (genvar quarter = 0; quarter < 4; quarter++) begin : g_quarter
      tfu_clock_gate u_gate (
        .clk(clk),
        .enable(!rst_n
             || (read && read_slot[SLOT_W-1 -: 2] == 2'(quarter))
             || (write && write_slot[SLOT_W-1 -: 2] == 2'(quarter))),
        .test_enable(scan_en),
        .gated_clk(valid_clk[quarter])
      );
    end

    for (genvar slot = 0; slot < FIFO_SLOTS; slot++) begin : g_slot
      always_ff @(posedge valid_clk[slot / QUARTER]) begin
        if (!rst_n) begin
          slot_valid[slot] <= 1'b0;
        end else if (read && (read_slot == SLOT_W'(slot))) begin
          slot_valid[slot] <= 1'b0;
        end else if (write && (write_slot == SLOT_W'(slot))) begin
          slot_valid[slot] <= 1'b1;
        end
      end
    end
  end else begin : g_valid_free
    always_ff @(posedge clk) begin
      for (int slot = 0; slot < FIFO_SLOTS; slot++) begin
        if (!rst_n) begin
          slot_valid[slot] <= 1'b0;
        end else if (read && (read_slot == SLOT_W'(slot))) begin
          slot_valid[slot] <= 1'b0;
        end else if (write && (write_slot == SLOT_W'(slot))) begin
          slot_valid[slot] <= 1'b1;
        end
      end
    end
  end

  // MACROS
  // A slot is read whenever it is valid, selected or not, because the read
  // register loads only for a selected pair. At 4 columns the east macro skips
  // the cycle after a selection, so it still holds texel 1 when the read
  // register takes it.
  logic [TEXEL_W-1:0] west_rdata;
  logic [TEXEL_W-1:0] east_rdata;
  logic               read_pending;
  logic               east_read;

  tfu_sram_64x64 #(
    .CLOCK_GATES(LOW_POWER)
  ) u_fifo_west (
    .clk(clk),
    .scan_en(scan_en),
    .write(write),
    .waddr(write_slot),
    .wdata(write_data[TEXEL_W-1:0]),
    .read(slot_valid[read_slot]),
    .raddr(read_slot),
    .rdata(west_rdata)
  );

  tfu_sram_64x64 #(
    .CLOCK_GATES(LOW_POWER)
  ) u_fifo_east (
    .clk(clk),
    .scan_en(scan_en),
    .write(write),
    .waddr(write_slot),
    .wdata(write_data[CDATA_W-1:TEXEL_W]),
    .read(east_read),
    .raddr(read_slot),
    .rdata(east_rdata)
  );

  // BYPASS REGISTER
  // The macro returns old data for a read of the slot written in the same
  // cycle, so such a pair is taken from the write port instead.
  logic                  bypass_load;
  logic                  bypass_clk;
  logic [CDATA_W-1:0]    bypass_data;

  assign bypass_load = read && bypass;

  tfu_clock_gate u_gate_bypass (
    .clk(clk),
    .enable(bypass_load),
    .test_enable(scan_en),
    .gated_clk(bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    if (bypass_load) begin
      bypass_data <= write_data;
    end
  end

  // READ REGISTER
  logic read_from_bypass;
  logic read_load;
  logic read_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      read_from_bypass <= bypass;
    end
  end

  tfu_clock_gate u_gate_read (
    .clk(clk),
    .enable(read_load),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  if (TEXELS == 2) begin : g_pair_read
    assign east_read = slot_valid[read_slot];
    assign read_load = read_pending;

    always_ff @(posedge read_clk) begin
      if (read_load) begin
        read_data <= read_from_bypass ? bypass_data : {east_rdata, west_rdata};
      end
    end
  end else begin : g_texel_read
    // The register is one texel wide. Texel 0 is loaded the cycle after the
    // selection and texel 1 the cycle after that.
    logic read_second;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_second <= 1'b0;
      end else begin
        read_second <= read_pending;
      end
    end

    assign east_read = slot_valid[read_slot] && !read_pending;
    assign read_load = read_pending || read_second;

    always_ff @(posedge read_clk) begin
      if (read_pending) begin
        read_data <= read_from_bypass ? bypass_data[TEXEL_W-1:0] : west_rdata;
      end else if (read_second) begin
        read_data <= read_from_bypass ? bypass_data[CDATA_W-1:TEXEL_W] : east_rdata;
      end
    end
  end

endmodule
