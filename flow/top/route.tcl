source flow/common/corners.tcl
source flow/top/reports.tcl
set ::clock_tree_built 1
load_stage 5_cts
set_dont_use $dont_use_cells

# LAYERS
# Signals and clocks route on M2 to M7. M8 and M9 carry only the supply.
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25

# LANES CLOSED BELOW M7
# The lanes' abstract keeps their real shapes within 1 um of every edge, so
# that their pins can be reached. Away from the port edge that opening only
# invites wires dropping from M7, which broke the rules against the lanes'
# metal at the die's edges. M1 to M6 are closed over each lane but for 1.5 um
# along its port edge, so top wires cross the lanes on M7 alone.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_top [[$block getDieArea] yMax]
set band [expr {round(1.5 * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tfu_lane"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] == $die_top} {
    set low [expr {[$box yMin] + $band}]
    set high [$box yMax]
  } else {
    set low [$box yMin]
    set high [expr {[$box yMax] - $band}]
  }
  foreach layer {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] [$box xMin] $low [$box xMax] $high
  }
}

# GLOBAL ROUTE
if {$::env(PRE_GLOBAL_ROUTE_TCL) ne ""} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}
global_route -congestion_report_file $build/reports/5_1_grt_congestion.rpt -verbose
estimate_parasitics -global_routing

# REPAIR ON GLOBAL ROUTES
# Repairs change nets, so their routes are updated in one incremental pass.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 5 {*}$::env(HOLD_ARGS)
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_1_grt_congestion.rpt
estimate_parasitics -global_routing
report_stage 5_1_grt
save_stage 5_1_grt

# FILL
# Decap cells carry metal of their own, so every gap of the rows is filled
# ahead of the detailed route, which then keeps clear of them.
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
detailed_route -output_drc $build/reports/5_2_route_drc.rpt -droute_end_iter 64 -verbose 1
if {$spares} {
  release_spare_access
}

# ANTENNAS
# The kit's LEF has no antenna rules, so this is expected to find nothing.
check_antennas -report_file $build/reports/5_2_route_antenna.rpt

save_stage 5_2_route

# REPORTS
# Extraction drops the router's patches from the database, so it follows the
# save. The SDC is read again on extracted wires, as in the ECO stage. Only
# -for_timing hands the extracted wires to timing at once; without it the
# reports of runs up to top-r2's first saw no wire load at all.
extract_parasitics -for_timing -ext_model_file $rcx_rules
read_constraints
extract_parasitics -for_timing -ext_model_file $rcx_rules
report_stage 5_2_route
report_clock_arrivals 5_2_route
