// Sampler top: request intake, walker, cache ports, return crossbar, reorder buffer and four lanes.
module ordesa_tfu
  import tfu_pkg::*;
#(
  // 1 selects the low-power revision. The lanes are hardened blocks, so they
  // take the revision from the same build define (LOW_POWER_BUILD).
  parameter bit LOW_POWER = LOW_POWER_BUILD
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  cfg_clk,
  input  logic                  cfg_rst_n,

  // SAMPLE REQUESTS
  input  logic                  sreq_valid,
  output logic                  sreq_ready,
  input  logic [REQ_W-1:0]      sreq_data,

  // RESULTS
  output logic                  sres_valid,
  input  logic                  sres_ready,
  output logic [RES_W-1:0]      sres_data,
  output logic [RTAG_W-1:0]     sres_tag,

  // CACHE REQUESTS
  output logic                  creq0_valid,
  input  logic                  creq0_ready,
  output logic [ADDR_W-1:0]     creq0_addr,
  output logic [CTAG_W-1:0]     creq0_tag,
  output logic                  creq1_valid,
  input  logic                  creq1_ready,
  output logic [ADDR_W-1:0]     creq1_addr,
  output logic [CTAG_W-1:0]     creq1_tag,
  output logic                  creq2_valid,
  input  logic                  creq2_ready,
  output logic [ADDR_W-1:0]     creq2_addr,
  output logic [CTAG_W-1:0]     creq2_tag,
  output logic                  creq3_valid,
  input  logic                  creq3_ready,
  output logic [ADDR_W-1:0]     creq3_addr,
  output logic [CTAG_W-1:0]     creq3_tag,

  // CACHE RETURNS
  input  logic                  cret0_valid,
  output logic                  cret0_ready,
  input  logic [CDATA_W-1:0]    cret0_data,
  input  logic [CTAG_W-1:0]     cret0_tag,
  input  logic                  cret1_valid,
  output logic                  cret1_ready,
  input  logic [CDATA_W-1:0]    cret1_data,
  input  logic [CTAG_W-1:0]     cret1_tag,
  input  logic                  cret2_valid,
  output logic                  cret2_ready,
  input  logic [CDATA_W-1:0]    cret2_data,
  input  logic [CTAG_W-1:0]     cret2_tag,
  input  logic                  cret3_valid,
  output logic                  cret3_ready,
  input  logic [CDATA_W-1:0]    cret3_data,
  input  logic [CTAG_W-1:0]     cret3_tag,

  // REGISTER PORT
  input  logic                  cfg_req,
  input  logic                  cfg_we,
  input  logic [15:0]           cfg_addr,
  input  logic [31:0]           cfg_wdata,
  output logic                  cfg_ack,
  output logic [31:0]           cfg_rdata,

  // SCAN
  input  logic                  scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // RESETS
  logic                              core_rst_n;
  logic [LANES-1:0]                  lane_rst_n;
  logic                              core_port_enable;
  logic                              core_sync_n;
  logic [9:0]                        core_gate_open;
  logic                              core_open;
  logic                              cfg_core_rst_n;
  logic                              cfg_port_enable;

  // REQUESTS AND DISPATCH
  logic                              request_ready;
  logic                              request_accepted;
  logic                              fetch;
  logic                              fifo_filled;
  logic [REQ_W-1:0]                  fifo_data;
  logic [LANES-1:0]                  context_active;
  logic [LANES-1:0]                  context_load;
  logic [ADDR_W-1:0]                 load_addr;
  logic [15:0]                       load_pitch;
  logic [3:0]                        load_pairs_m1;
  logic [3:0]                        load_rows_m1;
  logic                              weight_start;
  logic                              weight_written;
  logic                              dispatch_error;

  // REORDER BUFFER
  logic                              rob_full;
  logic [ROB_W-1:0]                  rob_slot;
  logic                              alloc;
  logic [RTAG_W-1:0]                 alloc_tag;
  logic                              alloc_zero;
  logic                              alloc_done;
  logic                              complete;
  logic [ROB_W-1:0]                  complete_slot;
  logic                              result_valid;
  logic                              lane_error;
  logic                              result_sent;

  // CACHE PORTS
  logic [PORTS-1:0]                  port_free;
  logic [PORTS-1:0]                  request_valid;
  logic [PORTS-1:0][ADDR_W-1:0]      request_addr;
  logic [PORTS-1:0][CTAG_W-1:0]      request_tag;
  logic [PORTS-1:0]                  creq_valid;
  logic [PORTS-1:0]                  creq_ready;
  logic [PORTS-1:0][ADDR_W-1:0]      creq_addr;
  logic [PORTS-1:0][CTAG_W-1:0]      creq_tag;
  logic [PORTS-1:0]                  cret_valid;
  logic [PORTS-1:0]                  cret_ready;
  logic [PORTS-1:0][CDATA_W-1:0]     cret_data;
  logic [PORTS-1:0][CTAG_W-1:0]      cret_tag;

  // REGISTERS
  logic [ADDR_W-1:0]                 weight_base;
  logic [3:0][ADDR_W-1:0]            tex_base;
  logic [3:0][15:0]                  tex_pitch;
  logic                              request_level;
  logic [15:2]                       access_addr;
  logic                              access_write;
  logic [31:0]                       access_wdata;
  logic                              acknowledge;
  logic [31:0]                       read_data;
  logic                              cfg_ack_out;

  // LANES
  logic [LANES-1:0]                  ret_valid;
  logic [LANES-1:0]                  ret_weight;
  logic [LANES-1:0][7:0]             ret_tag;
  logic [LANES-1:0][CDATA_W-1:0]     ret_data;
  logic [LANES-1:0]                  dsc_valid;
  logic [LANES-1:0][TFU_DSC_W-1:0]   dsc_data;
  logic [LANES-1:0]                  dsc_credit;
  logic [LANES-1:0]                  res_valid;
  logic [LANES-1:0][ROB_W-1:0]       res_slot;
  logic [LANES-1:0][RES_W-1:0]       res_data;
  logic [LANES-1:0]                  res_error;
  logic [LANES-1:0]                  res_credit;
  logic [LANES-1:0]                  crd_return;
  logic [LANES-1:0]                  credit_returned;
  logic [LANES-1:0][LANE_SCAN_CHAINS-1:0] lane_scan_out;

  // RESET SCHEME
  tfu_reset u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .core_rst_n(core_rst_n),
    .lane_rst_n(lane_rst_n),
    .core_port_enable(core_port_enable),
    .core_sync_n(core_sync_n),
    .core_gate_open(core_gate_open),
    .core_open(core_open),
    .cfg_core_rst_n(cfg_core_rst_n),
    .cfg_port_enable(cfg_port_enable)
  );

  // HANDSHAKE OUTPUTS
  // Each is its register ANDed with the synchronizer output and its own port_open copy,
  // and nothing else.
  assign sreq_ready = request_ready & core_sync_n & core_gate_open[0];
  assign sres_valid = result_valid & core_sync_n & core_gate_open[1];
  assign creq0_valid = creq_valid[0] & core_sync_n & core_gate_open[2];
  assign creq1_valid = creq_valid[1] & core_sync_n & core_gate_open[3];
  assign creq2_valid = creq_valid[2] & core_sync_n & core_gate_open[4];
  assign creq3_valid = creq_valid[3] & core_sync_n & core_gate_open[5];
  assign cret0_ready = cret_ready[0] & core_sync_n & core_gate_open[6];
  assign cret1_ready = cret_ready[1] & core_sync_n & core_gate_open[7];
  assign cret2_ready = cret_ready[2] & core_sync_n & core_gate_open[8];
  assign cret3_ready = cret_ready[3] & core_sync_n & core_gate_open[9];
  assign cfg_ack = cfg_ack_out & cfg_port_enable;

  // REQUEST PORT AND DESCRIPTOR FIFO
  tfu_request #(
    .LOW_POWER(LOW_POWER)
  ) u_request (
    .clk(clk),
    .scan_en(scan_en),
    .rst_n(core_rst_n),
    .port_enable(core_port_enable),
    .sreq_valid(sreq_valid),
    .ready(request_ready),
    .sreq_data(sreq_data),
    .tex_pitch(tex_pitch),
    .fetch(fetch),
    .fifo_filled(fifo_filled),
    .fifo_data(fifo_data),
    .accepted(request_accepted)
  );

  // DISPATCH
  tfu_dispatch #(
    .LOW_POWER(LOW_POWER)
  ) u_dispatch (
    .clk(clk),
    .scan_en(scan_en),
    .rst_n(core_rst_n),
    .fetch(fetch),
    .fifo_filled(fifo_filled),
    .fifo_data(fifo_data),
    .tex_base(tex_base),
    .context_active(context_active),
    .context_load(context_load),
    .load_addr(load_addr),
    .load_pitch(load_pitch),
    .load_pairs_m1(load_pairs_m1),
    .load_rows_m1(load_rows_m1),
    .weight_start(weight_start),
    .weight_written(weight_written),
    .rob_full(rob_full),
    .rob_slot(rob_slot),
    .alloc(alloc),
    .alloc_tag(alloc_tag),
    .alloc_zero(alloc_zero),
    .alloc_done(alloc_done),
    .complete(complete),
    .complete_slot(complete_slot),
    .error_event(dispatch_error),
    .dsc_valid(dsc_valid),
    .dsc_data(dsc_data),
    .dsc_credit(dsc_credit)
  );

  // WALKER
  tfu_walker #(
    .LOW_POWER(LOW_POWER)
  ) u_walker (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .context_load(context_load),
    .load_addr(load_addr),
    .load_pitch(load_pitch),
    .load_pairs_m1(load_pairs_m1),
    .load_rows_m1(load_rows_m1),
    .context_active(context_active),
    .weight_start(weight_start),
    .weight_base(weight_base),
    .crd_return(crd_return),
    .credit_returned(credit_returned),
    .port_free(port_free),
    .request_valid(request_valid),
    .request_addr(request_addr),
    .request_tag(request_tag)
  );

  // CACHE REQUEST PORTS
  assign creq_ready = {creq3_ready, creq2_ready, creq1_ready, creq0_ready};
  assign creq0_addr = creq_addr[0];
  assign creq1_addr = creq_addr[1];
  assign creq2_addr = creq_addr[2];
  assign creq3_addr = creq_addr[3];
  assign creq0_tag = creq_tag[0];
  assign creq1_tag = creq_tag[1];
  assign creq2_tag = creq_tag[2];
  assign creq3_tag = creq_tag[3];

  for (genvar port = 0; port < PORTS; port++) begin : g_creq
    tfu_cache_request u_creq (
      .clk(clk),
      .rst_n(core_rst_n),
      .port_enable(core_port_enable),
      .request_valid(request_valid[port]),
      .request_addr(request_addr[port]),
      .request_tag(request_tag[port]),
      .free(port_free[port]),
      .valid(creq_valid[port]),
      .creq_ready(creq_ready[port]),
      .creq_addr(creq_addr[port]),
      .creq_tag(creq_tag[port])
    );
  end

  // RETURN CROSSBAR
  assign cret_valid = {cret3_valid, cret2_valid, cret1_valid, cret0_valid};
  assign cret_data = {cret3_data, cret2_data, cret1_data, cret0_data};
  assign cret_tag = {cret3_tag, cret2_tag, cret1_tag, cret0_tag};

  tfu_return_crossbar u_crossbar (
    .clk(clk),
    .rst_n(core_rst_n),
    .port_enable(core_port_enable),
    .scan_en(scan_en),
    .cret_valid(cret_valid),
    .ready(cret_ready),
    .cret_data(cret_data),
    .cret_tag(cret_tag),
    .credit_returned(credit_returned),
    .ret_valid(ret_valid),
    .ret_weight(ret_weight),
    .ret_tag(ret_tag),
    .ret_data(ret_data),
    .weight_written(weight_written)
  );

  // REORDER BUFFER
  tfu_reorder #(
    .LOW_POWER(LOW_POWER)
  ) u_reorder (
    .clk(clk),
    .rst_n(core_rst_n),
    .port_enable(core_port_enable),
    .scan_en(scan_en),
    .res_valid(res_valid),
    .res_slot(res_slot),
    .res_data(res_data),
    .res_error(res_error),
    .res_credit(res_credit),
    .rob_full(rob_full),
    .rob_slot(rob_slot),
    .alloc(alloc),
    .alloc_tag(alloc_tag),
    .alloc_zero(alloc_zero),
    .alloc_done(alloc_done),
    .complete(complete),
    .complete_slot(complete_slot),
    .valid(result_valid),
    .sres_ready(sres_ready),
    .sres_data(sres_data),
    .sres_tag(sres_tag),
    .error_event(lane_error),
    .result_sent(result_sent)
  );

  // REGISTER PORT
  tfu_config #(
    .LOW_POWER(LOW_POWER)
  ) u_config (
    .cfg_clk(cfg_clk),
    .scan_en(scan_en),
    .rst_n(cfg_core_rst_n),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .ack(cfg_ack_out),
    .cfg_rdata(cfg_rdata),
    .request_level(request_level),
    .access_addr(access_addr),
    .access_write(access_write),
    .access_wdata(access_wdata),
    .acknowledge(acknowledge),
    .read_data(read_data),
    .core_open(core_open)
  );

  tfu_registers #(
    .LOW_POWER(LOW_POWER)
  ) u_registers (
    .clk(clk),
    .scan_en(scan_en),
    .rst_n(core_rst_n),
    .request_level(request_level),
    .access_addr(access_addr),
    .access_write(access_write),
    .access_wdata(access_wdata),
    .acknowledge(acknowledge),
    .read_data(read_data),
    .lane_error(lane_error),
    .dispatch_error(dispatch_error),
    .request_accepted(request_accepted),
    .result_sent(result_sent),
    .weight_base(weight_base),
    .tex_base(tex_base),
    .tex_pitch(tex_pitch)
  );

  // FILTER LANES
  tfu_lane u_lane0 (
    .clk(clk),
    .rst_n(lane_rst_n[0]),
    .ret_valid(ret_valid[0]),
    .ret_weight(ret_weight[0]),
    .ret_tag(ret_tag[0]),
    .ret_data(ret_data[0]),
    .dsc_valid(dsc_valid[0]),
    .dsc_data(dsc_data[0]),
    .dsc_credit(dsc_credit[0]),
    .res_valid(res_valid[0]),
    .res_slot(res_slot[0]),
    .res_data(res_data[0]),
    .res_error(res_error[0]),
    .res_credit(res_credit[0]),
    .crd_return(crd_return[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[LANE_SCAN_CHAINS*0 +: LANE_SCAN_CHAINS]),
    .scan_out(lane_scan_out[0])
  );

  tfu_lane u_lane1 (
    .clk(clk),
    .rst_n(lane_rst_n[1]),
    .ret_valid(ret_valid[1]),
    .ret_weight(ret_weight[1]),
    .ret_tag(ret_tag[1]),
    .ret_data(ret_data[1]),
    .dsc_valid(dsc_valid[1]),
    .dsc_data(dsc_data[1]),
    .dsc_credit(dsc_credit[1]),
    .res_valid(res_valid[1]),
    .res_slot(res_slot[1]),
    .res_data(res_data[1]),
    .res_error(res_error[1]),
    .res_credit(res_credit[1]),
    .crd_return(crd_return[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[LANE_SCAN_CHAINS*1 +: LANE_SCAN_CHAINS]),
    .scan_out(lane_scan_out[1])
  );

  tfu_lane u_lane2 (
    .clk(clk),
    .rst_n(lane_rst_n[2]),
    .ret_valid(ret_valid[2]),
    .ret_weight(ret_weight[2]),
    .ret_tag(ret_tag[2]),
    .ret_data(ret_data[2]),
    .dsc_valid(dsc_valid[2]),
    .dsc_data(dsc_data[2]),
    .dsc_credit(dsc_credit[2]),
    .res_valid(res_valid[2]),
    .res_slot(res_slot[2]),
    .res_data(res_data[2]),
    .res_error(res_error[2]),
    .res_credit(res_credit[2]),
    .crd_return(crd_return[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[LANE_SCAN_CHAINS*2 +: LANE_SCAN_CHAINS]),
    .scan_out(lane_scan_out[2])
  );

  tfu_lane u_lane3 (
    .clk(clk),
    .rst_n(lane_rst_n[3]),
    .ret_valid(ret_valid[3]),
    .ret_weight(ret_weight[3]),
    .ret_tag(ret_tag[3]),
    .ret_data(ret_data[3]),
    .dsc_valid(dsc_valid[3]),
    .dsc_data(dsc_data[3]),
    .dsc_credit(dsc_credit[3]),
    .res_valid(res_valid[3]),
    .res_slot(res_slot[3]),
    .res_data(res_data[3]),
    .res_error(res_error[3]),
    .res_credit(res_credit[3]),
    .crd_return(crd_return[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[LANE_SCAN_CHAINS*3 +: LANE_SCAN_CHAINS]),
    .scan_out(lane_scan_out[3])
  );

  // SCAN
  // The chains are stitched after synthesis.
  assign scan_out = '0;

endmodule
