// Load enables of the candidate register groups, written as the release's RTL loads them.

// CONFIGURATION AND STATUS REGISTERS
bind tfu_registers power_duty #(.GROUP("configuration"), .BITS(219)) u_duty_configuration (
  .clk(clk), .load(!rst_n || write));
bind tfu_registers power_duty #(.GROUP("read_data"), .BITS(32)) u_duty_read_data (
  .clk(clk), .load(perform && !access_write));
bind tfu_registers power_duty #(.GROUP("configuration+read_data"), .BITS(251)) u_duty_access (
  .clk(clk), .load(!rst_n || perform));
bind tfu_registers power_duty #(.GROUP("result_count"), .BITS(32)) u_duty_result_count (
  .clk(clk), .load(!rst_n || result_sent));
bind tfu_registers power_duty #(.GROUP("result_count+outstanding"), .BITS(40)) u_duty_status (
  .clk(clk), .load(!rst_n || request_accepted || result_sent));

// REGISTER PORT, cfg_clk
bind tfu_config power_duty #(.GROUP("holding"), .BITS(47)) u_duty_holding (
  .clk(cfg_clk), .load(start));
bind tfu_config power_duty #(.GROUP("cfg_rdata"), .BITS(32)) u_duty_rdata (
  .clk(cfg_clk), .load(request_level && acknowledge_sync && !access_write));
bind tfu_config power_duty #(.GROUP("holding+cfg_rdata"), .BITS(79)) u_duty_holding_rdata (
  .clk(cfg_clk), .load(start || (request_level && acknowledge_sync)));
bind tfu_config power_duty #(.GROUP("port_registers"), .BITS(48)) u_duty_port (
  .clk(cfg_clk), .load(1'b1));

// REORDER BUFFER
bind tfu_reorder power_duty #(.GROUP("slot_tag+slot_zero/8"), .BITS(72), .COUNT(8)) u_duty_tag_eighth (
  .clk(clk), .load({8{alloc}} & (8'd1 << tail[5:3])));
bind tfu_reorder power_duty #(.GROUP("slot_tag+slot_zero/4"), .BITS(144), .COUNT(4)) u_duty_tag_quarter (
  .clk(clk), .load({4{alloc}} & (4'd1 << tail[5:4])));
bind tfu_reorder power_duty #(.GROUP("slot_tag+slot_zero/1"), .BITS(576)) u_duty_tag_all (
  .clk(clk), .load(alloc));
bind tfu_reorder power_duty #(.GROUP("slot_valid/8"), .BITS(8), .COUNT(8)) u_duty_slot_valid (
  .clk(clk),
  .load({8{!rst_n}}
        | ({8{read_issue || zero_retire}} & (8'd1 << head[5:3]))
        | ({8{write}} & (8'd1 << write_slot[5:3]))
        | ({8{alloc && alloc_done}} & (8'd1 << tail[5:3]))
        | ({8{complete}} & (8'd1 << complete_slot[5:3]))));
bind tfu_reorder power_duty #(.GROUP("slot_valid/4"), .BITS(16), .COUNT(4)) u_duty_slot_valid_quarter (
  .clk(clk),
  .load({4{!rst_n}}
        | ({4{read_issue || zero_retire}} & (4'd1 << head[5:4]))
        | ({4{write}} & (4'd1 << write_slot[5:4]))
        | ({4{alloc && alloc_done}} & (4'd1 << tail[5:4]))
        | ({4{complete}} & (4'd1 << complete_slot[5:4]))));
bind tfu_reorder power_duty #(.GROUP("pending_tag"), .BITS(8)) u_duty_pending_tag (
  .clk(clk), .load(read_issue));
bind tfu_reorder power_duty #(.GROUP("skid_data+skid_tag"), .BITS(72)) u_duty_skid (
  .clk(clk), .load(!skid_valid));
bind tfu_reorder power_duty #(.GROUP("sres_data+sres_tag"), .BITS(72)) u_duty_sres (
  .clk(clk), .load(pending && (sres_ready ? load_if_ready : load_if_held)));
bind tfu_reorder power_duty #(.GROUP("sres_data+sres_tag:pending"), .BITS(72)) u_duty_sres_pending (
  .clk(clk), .load(pending));
bind tfu_reorder power_duty #(.GROUP("sres_data+sres_tag:registered"), .BITS(72)) u_duty_sres_registered (
  .clk(clk), .load(skid_valid || read_pending || head_ready || (|head_valid)));

// DISPATCH
bind tfu_dispatch power_duty #(.GROUP("dsc_data"), .BITS(61), .COUNT(4)) u_duty_dsc_data (
  .clk(clk), .load(context_load));
bind tfu_dispatch power_duty #(.GROUP("head"), .BITS(114)) u_duty_head (
  .clk(clk), .load(queue_count == 2'd0 || pop));
bind tfu_dispatch power_duty #(.GROUP("second"), .BITS(114)) u_duty_second (
  .clk(clk), .load(queue_count - 2'(pop) == 2'd1));
bind tfu_dispatch power_duty #(.GROUP("complete_slot"), .BITS(6)) u_duty_complete_slot (
  .clk(clk), .load(weight_start));
bind tfu_dispatch power_duty #(.GROUP("read_stage:fetched"), .BITS(112)) u_duty_read_stage (
  .clk(clk), .load(fetched));
bind tfu_dispatch power_duty #(.GROUP("product_stage:read_valid"), .BITS(194)) u_duty_product_stage (
  .clk(clk), .load(read_valid));

// WALKER
bind tfu_walker power_duty #(.GROUP("weight_context"), .BITS(68)) u_duty_weight_context (
  .clk(clk), .load(weight_start || weight_grant));
bind tfu_walker power_duty #(.GROUP("weight_context:registered"), .BITS(68)) u_duty_weight_registered (
  .clk(clk), .load(weight_start || weight_active));
bind tfu_walker power_duty #(.GROUP("contexts_busy"), .BITS(0)) u_duty_busy (
  .clk(clk), .load((|active) || weight_active));

// CACHE REQUEST PORTS
bind tfu_cache_request power_duty #(.GROUP("creq_addr+creq_tag"), .BITS(40)) u_duty_creq (
  .clk(clk), .load(pending && (creq_ready ? load_if_ready : load_if_held)));
bind tfu_cache_request power_duty #(.GROUP("creq_addr+creq_tag:pending"), .BITS(40)) u_duty_creq_pending (
  .clk(clk), .load(pending));
bind tfu_cache_request power_duty #(.GROUP("skid_addr+skid_tag"), .BITS(40)) u_duty_creq_skid (
  .clk(clk), .load(!skid_valid));

// LANE
bind tfu_reciprocal power_duty #(.GROUP("record"), .BITS(38), .COUNT(4)) u_duty_record (
  .clk(clk),
  .load(({4{sum_valid}} & (4'd1 << write_index)) | ({4{finish}} & (4'd1 << divide_index))));
bind tfu_lane_sequencer power_duty #(.GROUP("running_sum"), .BITS(26)) u_duty_running_sum (
  .clk(clk), .load(weight_valid));
bind tfu_lane_fifo power_duty #(.GROUP("slot_valid/8"), .BITS(8), .COUNT(8)) u_duty_fifo_slot_valid (
  .clk(clk),
  .load({8{!rst_n}} | ({8{read}} & (8'd1 << read_slot[5:3])) | ({8{write}} & (8'd1 << write_slot[5:3]))));
bind tfu_lane_fifo power_duty #(.GROUP("slot_valid/4"), .BITS(16), .COUNT(4)) u_duty_fifo_slot_valid_quarter (
  .clk(clk),
  .load({4{!rst_n}} | ({4{read}} & (4'd1 << read_slot[5:4])) | ({4{write}} & (4'd1 << write_slot[5:4]))));
bind tfu_lane_fifo power_duty #(.GROUP("slot_valid/8:registered"), .BITS(8), .COUNT(8)) u_duty_fifo_slot_valid_registered (
  .clk(clk),
  .load({8{!rst_n}} | (8'd1 << read_slot[5:3]) | ({8{write}} & (8'd1 << write_slot[5:3]))));

// EVERY CLOCK GATE
bind tfu_clock_gate power_duty #(.GROUP("clock_gate"), .BITS(0)) u_duty_gate (
  .clk(clk), .load(enable));
