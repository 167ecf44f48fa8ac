source flow/common/load.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "4_place"}]
load_stage $stage

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# LAYER RESISTANCE
# The kit gives M8 and M9 no resistance, and the drop analysis refuses a grid
# on them without one. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# MACRO AND LANE POWER
# The register files draw the specification's 2.5 mW each, or a speed
# grade's own figure in mW (SRAM_POWER_MW). Each lane draws its own figure
# as a block, from the lane's placed power report.
set register_file_power 2.5e-3
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match fakeregfile_* $master]} {
    if {[info exists ::env(SRAM_POWER_MW)] && [dict exists $::env(SRAM_POWER_MW) $master]} {
      set register_file_power [expr {[dict get $::env(SRAM_POWER_MW) $master] * 1e-3}]
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $register_file_power
  } elseif {$master eq "tfu_lane"} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$::env(LANE_POWER_MW) * 1e-3}]
  }
}

# BUMPS
# VDD and VSS bumps stand on a 50 um pitch each and alternate every 25 um in
# y. The columns stand over the seams between the two lanes of a row, and
# the rows straddle the spine's centre line 12.5 um either side, a VDD row
# south of it and a VSS row north, so that a bump of each rail stands over
# the register files. With a VDD row on the centre line the nearest VSS
# bumps stood 25 um from the register files, which took the worst drop
# (1.60% VSS of the top's 1.5% with the pads as strap points). A pad near
# the die's edge feeds only the straps inside the die.
set lanes [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "tfu_lane" ? $inst : [continue]}}]]
set west_lane [[lindex $lanes 0] getBBox]
set east_lane [[lindex $lanes 1] getBBox]
set seam_x [expr {([$west_lane xMax] + [$east_lane xMin]) / 2.0 / $dbu}]
set south_lane [[lindex $lanes 2] getBBox]
set spine_y [expr {([$south_lane yMax] + [$west_lane yMin]) / 2.0 / $dbu}]

set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set bump_pitch 50.0
set pad 16.0
set supply 0.63

proc bump_positions {first_x first_y} {
  set positions {}
  set x [expr {$first_x - floor($first_x / $::bump_pitch) * $::bump_pitch}]
  for {} {$x <= $::die_width} {set x [expr {$x + $::bump_pitch}]} {
    set y [expr {$first_y - floor($first_y / $::bump_pitch) * $::bump_pitch}]
    for {} {$y <= $::die_height} {set y [expr {$y + $::bump_pitch}]} {
      lappend positions [list $x $y]
    }
  }
  return $positions
}

set bumps(VDD) [bump_positions $seam_x [expr {$spine_y - $bump_pitch / 4.0}]]
set bumps(VSS) [bump_positions $seam_x [expr {$spine_y + $bump_pitch / 4.0}]]

# Sign-off takes each bump as points on the M9 straps under its pad: every
# strap of the rail that lies wholly under the pad, over the length that the
# pad covers inside the strap, with a point a strap's width on a side every
# 1.46 um or so (11 points over a full pad). A single point a strap at the
# bump's centre read twice the drop of a pad's contact (run top-r2's first
# drop check, 1.81% on VSS), and points beyond a strap's end are on no wire.
set points_a_strap 11
set sources [open $build/reports/power_sources.txt w]
foreach net {VDD VSS} {
  set volts [expr {$net eq "VDD" ? $supply : 0.0}]
  set vsrc [open $build/reports/bumps_$net.vsrc w]
  foreach bump $bumps($net) {
    lassign $bump x y
    puts $vsrc [format "%.3f, %.3f, %.1f, %.3f" $x $y $pad $volts]
  }
  close $vsrc

  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      set strap_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set width [expr {[$box getDX] / double($dbu)}]
      set strap_low [expr {[$box yMin] / double($dbu)}]
      set strap_high [expr {[$box yMax] / double($dbu)}]
      foreach bump $bumps($net) {
        lassign $bump x y
        if {abs($strap_x - $x) > ($pad - $width) / 2.0} {
          continue
        }
        set low [expr {max($y - $pad / 2.0, $strap_low)}]
        set high [expr {min($y + $pad / 2.0, $strap_high)}]
        if {$high - $low < $width} {
          continue
        }
        for {set k 0} {$k < $points_a_strap} {incr k} {
          set point_y [expr {$low + $width / 2.0 + ($high - $low - $width) * $k / ($points_a_strap - 1)}]
          puts $sources [format "%s M9 %.3f %.3f" $net $strap_x $point_y]
        }
      }
    }
  }
}
close $sources

# ANALYSIS
# The worst drop is read back from the voltage of every supply pin.
set report [open $build/reports/${stage}_ir.rpt w]
foreach net {VDD VSS} {
  set voltages $build/reports/${stage}_ir_$net.csv
  analyze_power_grid -net $net -vsrc $build/reports/bumps_$net.vsrc -voltage_file $voltages
  set worst 0.0
  set worst_line ""
  set file [open $voltages]
  gets $file
  while {[gets $file line] >= 0} {
    set volts [lindex [split $line ,] end]
    set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    if {$drop > $worst} {
      set worst $drop
      set worst_line $line
    }
  }
  close $file
  puts $report [format "%s worst drop %.2f mV (%.2f%% of %.2f V) at %s" \
    $net [expr {$worst * 1e3}] [expr {100.0 * $worst / $supply}] $supply $worst_line]
}
close $report
report_power > $build/reports/${stage}_power.rpt
