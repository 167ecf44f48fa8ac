# CLOCKS
set core_period 833

create_clock -name clk -period $core_period [get_ports clk]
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

# The weight banks and FIFO macros have only a typical timing view, so they carry twice the derate.
set memories [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# MODE
# Function mode holds scan shift off.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
# The lane's timing views are written with skip_driving_cells set to 1, because a view would
# otherwise count the clock port's driver into every arc and the top would count it again.
if {!([info exists ::skip_driving_cells] && $::skip_driving_cells)} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# PORT BUDGETS
# The top drives every lane input from a register and registers every lane output, so each
# side of the boundary gets half the period.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set boundary_budget 416

set_input_delay {*}$core_clock -max $boundary_budget [all_inputs -no_clocks]
set_input_delay {*}$core_clock -min 0 [all_inputs -no_clocks]
set_output_delay {*}$core_clock -max $boundary_budget [all_outputs]
set_output_delay {*}$core_clock -min 0 [all_outputs]
