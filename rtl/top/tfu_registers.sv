// Control and status registers in the core clock domain, and the core side of the register port.
module tfu_registers
  import tfu_pkg::*;
#(
  parameter bit LOW_POWER = 1'b0                 // gates the held registers' clocks
) (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  rst_n,

  // REGISTER ACCESS
  input  logic                  request_level,        // from the register port domain
  input  logic [15:2]           access_addr,
  input  logic                  access_write,
  input  logic [31:0]           access_wdata,
  output logic                  acknowledge,
  output logic [31:0]           read_data,

  // EVENTS
  input  logic                  lane_error,
  input  logic                  dispatch_error,
  input  logic                  request_accepted,
  input  logic                  result_sent,

  // CONTROL
  output logic [ADDR_W-1:0]     weight_base,
  output logic [3:0][ADDR_W-1:0] tex_base,
  output logic [3:0][15:0]      tex_pitch
);

  localparam logic [15:0] REG_TEX_PITCH0 = REG_TEX_BASE0 + 16'h0004;

  logic        request_sync;
  logic        armed;
  logic        perform;
  logic        write;
  logic [15:0] address;
  logic [31:0] value;
  logic        error;
  logic        error_clear;
  logic [7:0]  outstanding;
  logic        idle;
  logic [31:0] result_count;
  logic        access_clk;
  logic        status_clk;

  // HANDSHAKE
  // After a reset of the core alone a request can still be pending from before it;
  // it is acknowledged without being performed, because its access may already have
  // been done.
  tfu_sync u_request_sync (
    .clk(clk),
    .d(request_level),
    .q(request_sync)
  );

  assign perform = request_sync && !acknowledge && armed;
  assign write = perform && access_write;
  assign address = {access_addr, 2'b00};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
      armed <= 1'b0;
    end else if (request_sync) begin
      acknowledge <= 1'b1;
    end else begin
      acknowledge <= 1'b0;
      armed <= 1'b1;
    end
  end

  // CLOCK GATES
  // The enables take the registered core reset, so a reset of the core alone
  // still clears the gated registers.
  if (LOW_POWER) begin : g_access_gate
    tfu_clock_gate u_gate (
      .clk(clk),
      .enable(!rst_n || perform),
      .test_enable(scan_en),
      .gated_clk(access_clk)
    );
  end else begin : g_access_free
    assign access_clk = clk;
  end

  if (LOW_POWER) begin : g_status_gate
    tfu_clock_gate u_gate (
      .clk(clk),
      .enable(!rst_n || request_accepted || result_sent),
      .test_enable(scan_en),
      .gated_clk(status_clk)
    );
  end else begin : g_status_free
    assign status_clk = clk;
  end

  // WRITES
  assign error_clear = write && address == REG_STATUS && access_wdata[0];

  always_ff @(posedge access_clk) begin
    if (!rst_n) begin
      weight_base <= '0;
      tex_base <= '0;
      tex_pitch <= '0;
    end else if (write) begin
      if (address == REG_WEIGHT_BASE) begin
        weight_base <= access_wdata[ADDR_W-1:0];
      end
      for (int texture = 0; texture < 4; texture++) begin
        if (address == REG_TEX_BASE0 + 16'(8 * texture)) begin
          tex_base[texture] <= access_wdata[ADDR_W-1:0];
        end
        if (address == REG_TEX_PITCH0 + 16'(8 * texture)) begin
          tex_pitch[texture] <= access_wdata[15:0];
        end
      end
    end
  end

  // STATUS
  // A new error in the cycle of a clearing write stays set.
  if (LOW_POWER) begin : g_status_split
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        error <= 1'b0;
      end else begin
        error <= (error && !error_clear) || lane_error || dispatch_error;
      end
    end

    always_ff @(posedge status_clk) begin
      if (!rst_n) begin
        outstanding <= '0;
        result_count <= '0;
      end else begin
        outstanding <= outstanding + 8'(request_accepted) - 8'(result_sent);
        result_count <= result_count + 32'(result_sent);
      end
    end
  end else begin : g_status_joint
    always_ff @(posedge status_clk) begin
      if (!rst_n) begin
        error <= 1'b0;
        outstanding <= '0;
        result_count <= '0;
      end else begin
        error <= (error && !error_clear) || lane_error || dispatch_error;
        outstanding <= outstanding + 8'(request_accepted) - 8'(result_sent);
        result_count <= result_count + 32'(result_sent);
      end
    end
  end

  assign idle = outstanding == 8'd0;

  // READS
  always_comb begin
    value = '0;
    case (address)
      REG_ID: value = ID_VALUE;
      REG_STATUS: value = {30'd0, idle, error};
      REG_WEIGHT_BASE: value = 32'(weight_base);
      REG_RESULT_COUNT: value = result_count;
      default: begin
        for (int texture = 0; texture < 4; texture++) begin
          if (address == REG_TEX_BASE0 + 16'(8 * texture)) begin
            value = 32'(tex_base[texture]);
          end
          if (address == REG_TEX_PITCH0 + 16'(8 * texture)) begin
            value = 32'(tex_pitch[texture]);
          end
        end
      end
    endcase
  end

  // The read data register has no reset, so a reset never changes an answer in flight.
  always_ff @(posedge access_clk) begin
    if (perform && !access_write) begin
      read_data <= value;
    end
  end

endmodule
