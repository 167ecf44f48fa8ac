source flow/common/corners.tcl
load_stage 4_place
set_routing_layers -signal M2-M6
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set_dont_use $dont_use_cells
source flow/common/reports.tcl

# TREE
# Clock wires are estimated on M5, where the tree's upper levels are routed.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size 24 -sink_clustering_max_diameter 40 {*}$::env(CTS_ARGS)

# REPAIR
# The SDC is read again with the tree built, so that the clocks are propagated
# and the port budgets count from the registers' mean clock arrival. Hold
# keeps 8 ps in hand, because hold inside a block reads 4 to 6 ps worse in
# flat timing of the top than in the block alone. A level may leave hold to
# the routed stages (CTS_HOLD_REPAIR 0), whose wires are nearer the final.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10
if {$::env(CTS_HOLD_REPAIR)} {
  repair_timing -hold -hold_margin 8
}
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_clock_tree $build/reports/5_cts_clock.rpt
report_clock_window $build/reports/5_cts_window.rpt clk
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 3 > $build/reports/5_cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 > $build/reports/5_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/5_cts_electrical.rpt
report_stage_summary $build/reports/5_cts_summary.rpt

save_stage 5_cts
