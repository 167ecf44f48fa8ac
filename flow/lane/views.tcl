source flow/common/load.tcl
read_db $build/$::env(SOURCE).odb

# The views are read by the top, which times its own driver of each lane
# input, so the driving cells of the lane's constraints are left out.
set ::skip_driving_cells 1
read_sdc $::env(SDC_FUNC)
source $rc_script
set_routing_layers -signal M2-M6
if {[string match 4_* $::env(SOURCE)]} {
  estimate_parasitics -placement
} else {
  extract_parasitics -for_timing -ext_model_file $rcx_rules
}

file mkdir $build/views
write_timing_model -library_name tfu_lane_$corner -cell_name tfu_lane $build/views/tfu_lane_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/views/tfu_lane.lef
}
