set ::env(CORNER) typical
source flow/common/load.tcl
load_stage 4_place

# SRAM POWER
# The macros have no power model, so the specification's figures stand in.
# A speed grade gives its own in mW (SRAM_POWER_MW).
set macro_power {fakeram_256x64 3.5e-3 fakeregfile_64x64 2.5e-3}
if {[info exists ::env(SRAM_POWER_MW)]} {
  set macro_power [dict map {master milliwatts} $::env(SRAM_POWER_MW) {expr {$milliwatts * 1e-3}}]
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
  }
}
report_power > $build/reports/4_place_power.rpt

# SOURCES
# The top feeds the lane over its M6 supply pins. A source stands on every
# pin strap each 2.7 um along its length.
set supply 0.7
set limit_pct 0.5
set report [open $build/reports/4_place_ir.rpt w]
foreach net_name {VDD VSS} {
  set sources [open $build/reports/4_place_ir_$net_name.vsrc w]
  foreach bterm [[$block findNet $net_name] getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M6"} {
          continue
        }
        set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
        for {set x [expr {[$box xMin] / double($dbu) + 1.35}]} {$x < [$box xMax] / double($dbu)} {set x [expr {$x + 2.7}]} {
          puts $sources [format "%.3f, %.3f, 0.288, %.3f" $x $y [expr {$net_name eq "VDD" ? $supply : 0.0}]]
        }
      }
    }
  }
  close $sources

  analyze_power_grid -net $net_name -vsrc $build/reports/4_place_ir_$net_name.vsrc \
    -voltage_file $build/reports/4_place_ir_$net_name.csv

  # WORST DROP
  set worst 0.0
  set where ""
  set csv [open $build/reports/4_place_ir_$net_name.csv]
  gets $csv
  while {[gets $csv line] >= 0} {
    set fields [split $line ,]
    set voltage [lindex $fields end]
    set drop [expr {$net_name eq "VDD" ? $supply - $voltage : $voltage}]
    if {$drop > $worst} {
      set worst $drop
      set where [lrange $fields 0 end-1]
    }
  }
  close $csv
  set pct [expr {100.0 * $worst / $supply}]
  puts $report [format "%s worst drop %.2f mV (%.3f%% of %.2f V, limit %.1f%%) at %s" \
    $net_name [expr {1000 * $worst}] $pct $supply $limit_pct $where]
}
close $report
