source flow/common/load.tcl
load_stage 3_1_scan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# BUMP COLUMNS
# VDD and VSS bumps stand on a 50 um pitch each, alternating every 25 um in
# y. Their columns are aligned to the seam between the two lanes of a row,
# where the lanes' macro ends meet. M9 is thin, so most of the drop lies in
# spreading from the pads. With a VDD and VSS pair every 5 um each 16 um pad
# covers three straps of its rail, which took the worst drop on the lanes'
# pins from 1.8% (10 um pitch) to 0.9% with 30 mW a lane.
set lanes [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "tfu_lane" ? $inst : [continue]}}]]
set west_lane [[lindex $lanes 0] getBBox]
set east_lane [[lindex $lanes 1] getBBox]
set seam_x [expr {([$west_lane xMax] + [$east_lane xMin]) / 2.0 / $dbu}]

set m9_pitch 5.0
set m9_width 1.6
set m9_offset [expr {fmod($seam_x - $m9_pitch / 4.0, $m9_pitch)}]

# CORE GRID
# Rails on M1 and M2 and straps on M5 and M6 feed the spine's cells. Most
# of the spine's drop lay between the rails and M6: M5 pairs every 2.16 um
# in place of 5.4 took the placed top from 1.98% to 0.97% on VSS. M7
# straps run under every M9 strap, so the via stacks down to the lanes' M6
# straps stand at the M9 pitch and M7 is otherwise free for signals. At the
# lanes' own power figure (123 mW each) the stacks bound the drop: M7 at
# 0.544 um and M8 at 2.0 um over the lanes took VDD from 2.5% to 1.8%.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {$m9_pitch / 2.0 - 0.544}] \
  -pitch $m9_pitch -offset $m9_offset
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 0.5
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2.0 - $m9_width}] \
  -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# LANE GRIDS
# M8 straps lie directly over each lane's M6 straps. The south row is
# mirrored, so each lane gets its own grid, with the pitch, offset and net
# order read from its placed supply pins. Strap offsets count to the
# strap's centre.
proc strap_centres {inst net} {
  set centres {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ne $net} {
      continue
    }
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer box
      if {[$layer getName] eq "M6"} {
        lappend centres [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
      }
    }
  }
  return [lsort -real -unique $centres]
}

set m8_lane_width 2.0
foreach lane $lanes {
  set vdd [strap_centres $lane VDD]
  set vss [strap_centres $lane VSS]
  set pitch [expr {[lindex $vdd 1] - [lindex $vdd 0]}]
  if {[lindex $vdd 0] < [lindex $vss 0]} {
    set first POWER
    set first_centre [lindex $vdd 0]
    set distance [expr {[lindex $vss 0] - [lindex $vdd 0]}]
  } else {
    set first GROUND
    set first_centre [lindex $vss 0]
    set distance [expr {[lindex $vdd 0] - [lindex $vss 0]}]
  }
  set width $m8_lane_width
  set lane_bottom [expr {[[$lane getBBox] yMin] / double($dbu)}]
  set grid [$lane getName]
  define_pdn_grid -name $grid -macro -instances [$lane getName] -voltage_domains CORE \
    -starts_with $first
  add_pdn_stripe -grid $grid -layer M8 -width $width -spacing [expr {$distance - $width}] \
    -pitch $pitch -offset [expr {$first_centre - $lane_bottom}]
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch {0.34 0.08}
  add_pdn_connect -grid $grid -layers {M7 M8}
  add_pdn_connect -grid $grid -layers {M8 M9} -cut_pitch 0.114
}

# SPINE MACROS
# The register files have supply pins on M4, joined by the core's M5 straps.
define_pdn_grid -name register_files -macro -cells {fakeregfile_.*} -voltage_domains CORE \
  -halo 1.0
add_pdn_connect -grid register_files -layers {M4 M5}

pdngen -failed_via_report $build/reports/pdn_failed_vias.rpt
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_2_pdn
