source flow/common/load.tcl
load_stage 3_2_pdn
set_routing_layers -signal M2-M6
set_dont_use $dont_use_cells

# DENSITY
# The target density is the standard cells' share of the free rows with ten
# points of room for the buffers and sizing still to come.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set density [expr {min(0.75, $cell_area / $row_area + 0.10)}]
puts [format "placement density %.3f (cells %.0f um2 over rows %.0f um2)" $density $cell_area $row_area]

# MACRO CLOCK GATES
# The revision's layouts fix each macro clock gate beside its macro's clock
# pin and carry spare cells (SPARE_GRID, columns and rows of the grid).
set spares [info exists ::env(SPARE_GRID)]
if {$spares} {
  source flow/common/spares.tcl
  fix_macro_clock_gates
}

# FIRST PLACEMENT AND SCAN
global_placement -density $density -skip_io
source flow/common/scan_stitch.tcl

# SPARE CELLS
# A grid over the rows, and SPARE_ANCHOR_CLUSTERS clusters beside each
# channel's rounding logic, where the channel's result register bits find
# their cone.
if {$spares} {
  set anchors {}
  for {set channel 0} {$channel < 4} {incr channel} {
    set registers {}
    for {set bit 0} {$bit < 16} {incr bit} {
      lappend registers "res_data\[[expr {16 * $channel + $bit}]\]"
    }
    set centre [lrange [cone_centre $registers u_round/*] 0 1]
    for {set copy 0} {$copy < $::env(SPARE_ANCHOR_CLUSTERS)} {incr copy} {
      lappend anchors $centre
    }
  }
  place_spares {*}$::env(SPARE_GRID) $anchors $build/spares.csv
}

# PORT BUFFERS
# Sign-off wants a buffer at every port that switches.
buffer_ports -inputs -outputs

# TIMING-DRIVEN PLACEMENT
global_placement -incremental -timing_driven -density $density
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 3 > $build/reports/4_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $build/reports/4_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/4_place_electrical.rpt
report_worst_slack -max -digits 1 > $build/reports/4_place_summary.rpt
report_tns -digits 1 >> $build/reports/4_place_summary.rpt
report_design_area >> $build/reports/4_place_summary.rpt

set vt_count [dict create R 0 L 0 SL 0]
set total 0
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt] && ![string match TAP* [$inst getName]]} {
    dict incr vt_count $vt
    incr total
  }
}
set summary [open $build/reports/4_place_summary.rpt a]
dict for {vt count} $vt_count {
  puts $summary [format "%-3s %6d cells %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
close $summary

# CHECKS
with_output_to_variable unconstrained {
  check_setup -unconstrained_endpoints -verbose
}
if {$unconstrained ne ""} {
  puts $unconstrained
  error "unconstrained endpoints after placement"
}
save_stage 4_place
