source flow/common/corners.tcl
source flow/common/reports.tcl
set ::clock_tree_built 1
load_stage 6_route
set_routing_layers -signal M2-M6 -clock M2-M6
set_dont_use $dont_use_cells

# VIOLATIONS AFTER EXTRACTION
# Sign-off judges slew and load on every net in each mode, the scan enable's
# too, which the function mode holds at 0 by case analysis, so that no slew
# reaches its tree here. The electrical count and repair therefore run with
# that case analysis lifted (run lp-l2 read 0.343 ns against 0.320 on the
# scan enable's inverters at the slow corner).
proc scan_enable_free {script} {
  unset_case_analysis [get_ports scan_en]
  uplevel 1 $script
  set_case_analysis 0 [get_ports scan_en]
}

# A level may keep hold slack in hand after extraction (ECO_HOLD_MARGIN),
# because hold inside a lane reads 4 to 6 ps worse in flat timing of the top
# than in the lane alone.
set hold_target $::env(ECO_HOLD_MARGIN)

proc extracted_violations {} {
  extract_parasitics -for_timing -ext_model_file $::rcx_rules
  with_output_to_variable text {
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
  }
  regexp {worst slack max (-?[0-9.]+)} $text -> setup
  regexp {worst slack min (-?[0-9.]+)} $text -> hold
  scan_enable_free {
    set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  }
  puts "extracted: setup $setup ps, hold $hold ps, $count slew and capacitance violations"
  return [expr {$setup < 0 || $hold < $::hold_target || $count > 0}]
}

if {![extracted_violations]} {
  puts "no ECO needed: the routed lane becomes the final one"
  foreach suffix {odb def} {
    file copy -force $build/6_route.$suffix $build/6_final.$suffix
    file mtime $build/6_final.$suffix [clock seconds]
  }
} else {
  # REPAIR
  # Sizing and buffering on extracted parasitics, then an incremental route
  # of the nets that changed. The fillers leave room for the new cells and
  # go back in before the detailed route.
  remove_fillers
  global_route -start_incremental
  scan_enable_free {
    repair_design
  }
  repair_timing -setup -setup_margin 2
  repair_timing -hold -hold_margin [expr {max(4, $hold_target)}] {*}$::env(HOLD_ARGS)
  detailed_placement
  global_route -end_incremental
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  detailed_route -output_drc $build/reports/6_eco_drc.rpt -droute_end_iter 64 -or_seed 1 -verbose 1
  check_antennas -report_file $build/reports/6_eco_antenna.rpt
  save_stage 6_final
  extracted_violations
}

# REPORTS
report_clock_tree $build/reports/6_final_clock.rpt
report_clock_window $build/reports/6_final_window.rpt clk
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 3 > $build/reports/6_final_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 > $build/reports/6_final_hold.rpt
report_stage_summary $build/reports/6_final_summary.rpt
