source flow/common/load.tcl
load_stage 3_2_pdn
set_routing_layers -signal M2-M7
set_dont_use $dont_use_cells

# DENSITY
# The spine's rows hold every standard cell of the top. The target density
# is their share of the rows with ten points of room for buffers and sizing.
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
# Five chains for the core clock and one for the register port clock. The
# lanes' chains pass straight from scan_in[4k+3:4k] to scan_out[4k+3:4k].
global_placement -density $density -skip_io
set ::env(SCAN_DOMAINS) {clk {16 17 18 19 20} cfg_clk {21}}
source flow/common/scan_stitch.tcl

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tfu_lane"} {
    continue
  }
  regexp {(\d+)$} [$inst getName] -> lane_index
  for {set chain 0} {$chain < 4} {incr chain} {
    set net [[$inst findITerm "scan_out\[$chain\]"] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_out_$chain"]
      [$inst findITerm "scan_out\[$chain\]"] connect $net
    }
    connect_port "scan_out\[[expr {4 * $lane_index + $chain}]\]" $net
  }
}

# SPARE CELLS
# A grid along the spine, and three clusters beside the walker's credit
# check, where the walker step may need a spare inverter pair.
if {$spares} {
  set credit [lrange [cells_centre u_walker.g_lane*u_credit_check/*] 0 1]
  place_spares {*}$::env(SPARE_GRID) [list $credit $credit $credit] $build/spares.csv
}

# PORT BUFFERS
buffer_ports -inputs -outputs

# TIMING-DRIVEN PLACEMENT
global_placement -incremental -timing_driven -density $density
estimate_parasitics -placement
repair_design
detailed_placement

# SETUP REPAIR
# Ideal clocks at this stage; the slow corner with derates and uncertainty.
repair_timing -setup -setup_margin 0.0
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 30 -format full_clock_expanded -digits 3 \
  > $build/reports/4_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $build/reports/4_place_hold.rpt
set summary [open $build/reports/4_place_summary.rpt w]
puts $summary [format "setup wns %.1f ps" [sta::worst_slack_cmd max]]
puts $summary [format "setup tns %.1f ps" [sta::total_negative_slack_cmd max]]
close $summary
report_design_area >> $build/reports/4_place_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/4_place_electrical.rpt

save_stage 4_place
