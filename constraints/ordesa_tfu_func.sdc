# CLOCKS
set core_period 943
set register_period 10000

create_clock -name clk -period $core_period [get_ports clk]
create_clock -name cfg_clk -period $register_period [get_ports cfg_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have only a typical timing view, so they carry twice the derate.
set register_files [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $register_files
set_timing_derate -late 1.10 -cell_delay $register_files

# MODE
# Function mode holds scan shift off.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
# The top's hand-off timing views are written with skip_driving_cells set to 1, because a view
# would otherwise count the clock port's driver into every arc and the chip would count it again.
if {!([info exists ::skip_driving_cells] && $::skip_driving_cells)} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# PORT BUDGETS
# Budgets count from the mean clock arrival at the port registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival cfg_clk]

# Sample requests
set_input_delay {*}$core_clock -max 380 [get_ports {sreq_valid sreq_data*}]
set_input_delay {*}$core_clock -min 0 [get_ports {sreq_valid sreq_data*}]
set_output_delay {*}$core_clock -max 380 [get_ports sreq_ready]
set_output_delay {*}$core_clock -min 0 [get_ports sreq_ready]

# Results
set_output_delay {*}$core_clock -max 470 [get_ports {sres_valid sres_data* sres_tag*}]
set_output_delay {*}$core_clock -min 0 [get_ports {sres_valid sres_data* sres_tag*}]
set_input_delay {*}$core_clock -max 470 [get_ports sres_ready]
set_input_delay {*}$core_clock -min 0 [get_ports sres_ready]

# Cache requests
set_output_delay {*}$core_clock -max 420 [get_ports {creq*_valid creq*_addr* creq*_tag*}]
set_output_delay {*}$core_clock -min 0 [get_ports {creq*_valid creq*_addr* creq*_tag*}]
set_input_delay {*}$core_clock -max 420 [get_ports creq*_ready]
set_input_delay {*}$core_clock -min 0 [get_ports creq*_ready]

# Cache returns
set_input_delay {*}$core_clock -max 470 [get_ports {cret*_valid cret*_data* cret*_tag*}]
set_input_delay {*}$core_clock -min 0 [get_ports {cret*_valid cret*_data* cret*_tag*}]
set_output_delay {*}$core_clock -max 470 [get_ports cret*_ready]
set_output_delay {*}$core_clock -min 0 [get_ports cret*_ready]

# Register port
set register_budget [expr {0.4 * $register_period}]
set_input_delay {*}$register_clock -max $register_budget [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set_input_delay {*}$register_clock -min 0 [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set_output_delay {*}$register_clock -max $register_budget [get_ports {cfg_ack cfg_rdata*}]
set_output_delay {*}$register_clock -min 0 [get_ports {cfg_ack cfg_rdata*}]

# Scan, chain 21 on cfg_clk and the others on clk
set scan_budget [expr {0.4 * $core_period}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 21} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_clock -max $scan_budget [get_ports [concat scan_en $core_scan_in]]
set_input_delay {*}$core_clock -min 0 [get_ports [concat scan_en $core_scan_in]]
set_output_delay {*}$core_clock -max $scan_budget [get_ports $core_scan_out]
set_output_delay {*}$core_clock -min 0 [get_ports $core_scan_out]
set_input_delay {*}$register_clock -max $register_budget [get_ports {scan_in[21]}]
set_input_delay {*}$register_clock -min 0 [get_ports {scan_in[21]}]
set_output_delay {*}$register_clock -max $register_budget [get_ports {scan_out[21]}]
set_output_delay {*}$register_clock -min 0 [get_ports {scan_out[21]}]

# RESETS
# rst_n is asynchronous and enters a two-stage synchronizer, so it is bounded to one clk period.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $core_period
# rst_n has no clock, so a hold check on the synchronizer input has no meaning.
set_false_path -hold -from [get_ports rst_n]
# cfg_rst_n is asynchronous and enters a two-stage synchronizer, so it is bounded to one cfg_clk period.
set_max_delay -ignore_clock_latency -from [get_ports cfg_rst_n] $register_period
# cfg_rst_n has no clock, so a hold check on the synchronizer input has no meaning.
set_false_path -hold -from [get_ports cfg_rst_n]

# REGISTER PORT CROSSING
# The request level enters a two-stage synchronizer, and address, write data and the arming and reset
# levels are held while it is high. One clk period keeps every such path inside one capture cycle.
set_max_delay -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk] $core_period
# The acknowledge level enters a two-stage synchronizer, and the read data is held while it is high.
# The same bound keeps the read data settled long before the synchronized acknowledge samples it.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk] $core_period
# The clocks are asynchronous, so no hold relation exists from cfg_clk to clk.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
# The clocks are asynchronous, so no hold relation exists from clk to cfg_clk.
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
