source flow/common/corners.tcl
set corner [lindex $corners 0]
read_db $build/$::env(SOURCE).odb

# The views are read by the top, which times its own driver of each lane
# input, so the driving cells of the lane's constraints are left out. A
# placed lane has no tree yet and keeps ideal clocks.
set routed [expr {![string match 4_* $::env(SOURCE)]}]
set ::skip_driving_cells 1
set ::clock_tree_built $routed
read_constraints
set_routing_layers -signal M2-M6
if {$routed} {
  extract_parasitics -for_timing -ext_model_file $rcx_rules
} else {
  estimate_parasitics -placement
}

# TIMING VIEW AND PARASITICS OF THIS CORNER
set views $build/views
file mkdir $views
write_timing_model -library_name tfu_lane_$corner -cell_name tfu_lane $views/tfu_lane_$corner.lib
if {$routed} {
  write_spef $views/tfu_lane_$corner.spef
}

# ABSTRACT, NETLIST AND CONSTRAINTS
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/tfu_lane.lef
  write_verilog -remove_cells $fill_cells $views/tfu_lane.v
  write_sdc $views/tfu_lane.sdc
}
