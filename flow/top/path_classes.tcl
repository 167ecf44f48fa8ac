# PATH CLASSES OF THE TOP
foreach port {0 1 2 3} {
  lappend path_classes texel_return_$port "-from \[get_ports {cret${port}_valid cret${port}_data* cret${port}_tag*}\]"
}
lappend path_classes gated_handshake_outputs {-to [get_ports {sreq_ready sres_valid creq*_valid cret*_ready}]}
lappend path_classes cache_request_outputs {-to [get_ports {creq*_addr* creq*_tag*}]}
lappend path_classes result_outputs {-to [get_ports {sres_data* sres_tag*}]}
lappend path_classes sample_request_inputs {-from [get_ports {sreq_valid sreq_data*}]}
lappend path_classes walker_step {-from [get_cells {u_walker.*}] -to [get_cells {u_walker.*}]}
lappend path_classes crossbar_to_lanes {-from [get_cells {u_crossbar.*}] -to [get_cells {u_lane*}]}
lappend path_classes lanes_to_top {-from [get_cells {u_lane*}]}
lappend path_classes register_port {-from [get_clocks cfg_clk]}
