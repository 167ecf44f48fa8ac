source flow/common/corners.tcl
source flow/common/reports.tcl
set ::clock_tree_built 1
load_stage 5_cts
set_routing_layers -signal M2-M6 -clock M2-M6
set_dont_use $dont_use_cells
set_wire_rc -clock -layer M5

# GLOBAL ROUTE
# An overflow stops the run here, before detailed routing.
if {$::env(PRE_GLOBAL_ROUTE_TCL) ne ""} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}
global_route -congestion_report_file $build/reports/6_congestion.rpt
estimate_parasitics -global_routing
report_stage_summary $build/reports/6_groute_summary.rpt

# REPAIR AT GLOBAL ROUTE
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 8 {*}$::env(HOLD_ARGS)
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage_summary $build/reports/6_grepair_summary.rpt
write_db $build/6_groute.odb

# FILLERS
# Decap cells carry metal of their own, so the fillers go in ahead of the
# detailed route, which then keeps clear of them.
filler_placement $fill_cells
global_connect
check_placement -verbose

# DETAILED ROUTE
# The revision's spare pins keep an M2 and an M3 stub free (SPARE_GRID).
set spares [info exists ::env(SPARE_GRID)]
if {$spares} {
  source flow/common/spare_access.tcl
  reserve_spare_access
}
detailed_route -output_drc $build/reports/6_route_drc.rpt -droute_end_iter 64 -or_seed 1 -verbose 1
if {$spares} {
  release_spare_access
}
check_antennas -report_file $build/reports/6_antenna.rpt

save_stage 6_route

# REPORTS
# Parasitics come last, because extraction drops the router's patches from
# the database.
extract_parasitics -for_timing -ext_model_file $rcx_rules
report_clock_tree $build/reports/6_route_clock.rpt
report_clock_window $build/reports/6_route_window.rpt clk
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 3 > $build/reports/6_route_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 > $build/reports/6_route_hold.rpt
report_stage_summary $build/reports/6_route_summary.rpt
