// Shared widths, field positions and sizing of the sampler.
package tfu_pkg;

  // SIZING
  localparam int LANE_COLUMNS = 4;                 // 4 or 8; 4 comes nearest the planned lane size
  localparam int LANES = 4;
  localparam int PORTS = 4;

  // REQUEST FIELDS
  localparam int REQ_W = 128;
  localparam int REQ_TAG_LSB = 0;
  localparam int REQ_MODE_LSB = 8;
  localparam int REQ_WIDTH_LSB = 10;
  localparam int REQ_HEIGHT_LSB = 14;
  localparam int REQ_HPHASE_LSB = 18;
  localparam int REQ_VPHASE_LSB = 24;
  localparam int REQ_X0_LSB = 30;
  localparam int REQ_Y0_LSB = 46;
  localparam int REQ_TEX_LSB = 62;
  localparam int REQ_COV_LEFT_LSB = 64;
  localparam int REQ_COV_RIGHT_LSB = 72;
  localparam int REQ_COV_TOP_LSB = 80;
  localparam int REQ_COV_BOTTOM_LSB = 88;

  // MODES
  localparam logic [1:0] MODE_POLYPHASE = 2'd0;
  localparam logic [1:0] MODE_BOX = 2'd1;
  localparam logic [1:0] MODE_WEIGHT_LOAD = 2'd2;
  localparam logic [1:0] MODE_RESERVED = 2'd3;

  // CACHE INTERFACE
  localparam int ADDR_W = 31;                      // 16-byte pair address
  localparam int CTAG_W = 9;
  localparam int CDATA_W = 128;
  localparam int TEXEL_W = 64;
  localparam int CHANNEL_W = 16;
  localparam int SLOT_W = 6;                       // lane FIFO slot
  localparam int FIFO_SLOTS = 64;

  // RESULT
  localparam int RES_W = 64;
  localparam int RTAG_W = 8;
  localparam int ROB_W = 6;                        // reorder slot
  localparam int ROB_SLOTS = 64;

  // LANE DESCRIPTOR
  localparam int DSC_MODE_LSB = 0;
  localparam int DSC_WIDTH_LSB = 2;
  localparam int DSC_HEIGHT_LSB = 6;
  localparam int DSC_HPHASE_LSB = 10;
  localparam int DSC_VPHASE_LSB = 16;
  localparam int DSC_X0_ODD = 22;
  localparam int DSC_COV_LEFT_LSB = 23;
  localparam int DSC_COV_RIGHT_LSB = 31;
  localparam int DSC_COV_TOP_LSB = 39;
  localparam int DSC_COV_BOTTOM_LSB = 47;
  localparam int DSC_ROB_LSB = 55;
  localparam int TFU_DSC_W = 61;

  // CREDITS
  localparam int FIFO_CREDITS = 64;
  localparam int DSC_CREDITS = 4;
  localparam int RES_CREDITS = 2;

  // ARITHMETIC
  localparam int WEIGHT_W = 16;                    // Q1.14
  localparam int WEIGHT_2D_W = 18;                 // Q4.14
  localparam int PRODUCT_W = 34;
  localparam int SUM_W = 40;
  localparam int WSUM_W = 26;
  localparam int RECIP_W = 25;
  localparam int NORM_W = 36;                      // Q20.16 into the rounding stage
  localparam int NORM_FRAC = 16;

  // SCAN
  localparam int SCAN_CHAINS = 22;
  localparam int LANE_SCAN_CHAINS = 4;

  // LOW-POWER REVISION
  // The revision's changes are selected by the LOW_POWER parameter of the
  // lane and the top. Its default is the release's (0) unless the build
  // defines TFU_LOW_POWER, which is how the revision's builds, benches and
  // sign-off set both levels at once: the top's lanes are hardened blocks
  // and take no parameter from the top's netlist.
`ifdef TFU_LOW_POWER
  localparam bit LOW_POWER_BUILD = 1'b1;
`else
  localparam bit LOW_POWER_BUILD = 1'b0;
`endif

  // REGISTER MAP
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0004;
  localparam logic [15:0] REG_WEIGHT_BASE = 16'h0008;
  localparam logic [15:0] REG_TEX_BASE0 = 16'h0010;
  localparam logic [15:0] REG_RESULT_COUNT = 16'h0030;
  localparam logic [31:0] ID_VALUE = 32'h0546_0100;

endpackage
