source flow/common/corners.tcl
set corner [lindex $corners 0]
# The views leave out the driving cells of the top's constraints, which the chip's own
# drivers replace (see the constraints' DRIVERS AND LOADS).
set ::skip_driving_cells 1
set ::clock_tree_built 1
load_stage 6_final
set_routing_layers -signal M2-M7
extract_parasitics -for_timing -ext_model_file $rcx_rules

# TIMING VIEW AND PARASITICS OF THIS CORNER
set views $build/views
file mkdir $views
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
write_spef $views/${design}_$corner.spef

# ABSTRACT, NETLIST AND CONSTRAINTS
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  write_verilog -remove_cells $fill_cells $views/$design.v
  write_sdc $views/$design.sdc
}
