// Return queues and the crossbar from the four cache return ports to the four lanes.
module tfu_return_crossbar
  import tfu_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            port_enable,
  input  logic                            scan_en,

  // CACHE RETURN PORTS
  input  logic [PORTS-1:0]                cret_valid,
  output logic [PORTS-1:0]                ready,      // gated at the ports
  input  logic [PORTS-1:0][CDATA_W-1:0]   cret_data,
  input  logic [PORTS-1:0][CTAG_W-1:0]    cret_tag,

  // FIFO CREDITS
  input  logic [LANES-1:0]                credit_returned,

  // LANE RETURN INPUTS
  output logic [LANES-1:0]                ret_valid,
  output logic [LANES-1:0]                ret_weight,
  output logic [LANES-1:0][7:0]           ret_tag,
  output logic [LANES-1:0][CDATA_W-1:0]   ret_data,
  output logic                            weight_written
);

  logic [PORTS-1:0]                head_valid;
  logic [PORTS-1:0][CDATA_W-1:0]   head_data;
  logic [PORTS-1:0][CTAG_W-1:0]    head_tag;
  logic [PORTS-1:0]                pop;
  logic [PORTS-1:0]                texel;
  logic [PORTS-1:0]                weight;
  logic [PORTS-1:0][1:0]           head_lane;
  logic [PORTS-1:0][SLOT_W-1:0]    head_age;
  logic [PORTS-1:0]                texel_win;
  logic [PORTS-1:0]                weight_pick;
  logic                            broadcast;
  logic [LANES-1:0][SLOT_W-1:0]    oldest;            // slot the lane frees next
  logic [LANES-1:0][PORTS-1:0]     lane_select;
  logic [LANES-1:0]                lane_load;
  logic [LANES-1:0][CDATA_W-1:0]   lane_data;
  logic [LANES-1:0][7:0]           lane_tag;

  // RETURN QUEUES
  for (genvar port = 0; port < PORTS; port++) begin : g_port
    tfu_return_queue u_queue (
      .clk(clk),
      .rst_n(rst_n),
      .port_enable(port_enable),
      .scan_en(scan_en),
      .cret_valid(cret_valid[port]),
      .ready(ready[port]),
      .cret_data(cret_data[port]),
      .cret_tag(cret_tag[port]),
      .pop(pop[port]),
      .head_valid(head_valid[port]),
      .head_data(head_data[port]),
      .head_tag(head_tag[port])
    );
  end

  // OLDEST OUTSTANDING SLOT PER LANE
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!rst_n) begin
        oldest[lane] <= '0;
      end else begin
        oldest[lane] <= oldest[lane] + SLOT_W'(credit_returned[lane]);
      end
    end
  end

  // OLDEST-SLOT GRANT
  // Every outstanding slot of a lane lies within 64 of the slot it frees next, so the
  // distance from that slot orders the heads.
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      texel[port] = head_valid[port] && !head_tag[port][8];
      weight[port] = head_valid[port] && head_tag[port][8];
      head_lane[port] = head_tag[port][7:6];
      head_age[port] = head_tag[port][5:0] - oldest[head_lane[port]];
    end
    for (int port = 0; port < PORTS; port++) begin
      texel_win[port] = texel[port];
      for (int other = 0; other < PORTS; other++) begin
        if (other != port && texel[other] && head_lane[other] == head_lane[port]) begin
          if (head_age[other] < head_age[port] || (head_age[other] == head_age[port] && other < port)) begin
            texel_win[port] = 1'b0;
          end
        end
      end
    end
  end

  // WEIGHT BROADCAST
  // Texel and weight returns never meet, because a weight load starts on idle lanes.
  always_comb begin
    weight_pick = '0;
    for (int port = PORTS - 1; port >= 0; port--) begin
      if (weight[port]) begin
        weight_pick = '0;
        weight_pick[port] = 1'b1;
      end
    end
  end

  assign broadcast = |weight;
  assign pop = broadcast ? weight_pick : texel_win;

  // LANE SELECT
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int port = 0; port < PORTS; port++) begin
        lane_select[lane][port] = broadcast ? weight_pick[port] : (texel_win[port] && head_lane[port] == 2'(lane));
      end
      lane_load[lane] = |lane_select[lane];
      lane_data[lane] = '0;
      lane_tag[lane] = '0;
      for (int port = 0; port < PORTS; port++) begin
        lane_data[lane] = lane_data[lane] | ({CDATA_W{lane_select[lane][port]}} & head_data[port]);
        lane_tag[lane] = lane_tag[lane] | ({8{lane_select[lane][port]}} & {head_tag[port][7:6] & {2{broadcast}}, head_tag[port][5:0]});
      end
    end
  end

  // LANE INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_valid <= '0;
      ret_weight <= '0;
    end else begin
      ret_valid <= lane_load;
      ret_weight <= {LANES{broadcast}};
    end
  end

  // The data registers load every cycle: a clock gate here would put its enable
  // after the whole grant.
  always_ff @(posedge clk) begin
    ret_data <= lane_data;
    ret_tag <= lane_tag;
  end

  assign weight_written = ret_valid[0] & ret_weight[0];

endmodule
