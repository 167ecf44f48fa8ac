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
# Straps of 1 um and wider need 1 um of space on M8 and M9 beside a long
# parallel run, and pairs at a half pitch of 2.5 um leave 1.1 um at 1.4 um.
set m9_width 1.4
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
set wide_spacing 1.1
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
  set width [expr {min($m8_lane_width, $distance - $wide_spacing)}]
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

# EDGE PINS OFF THE STRAPS
# Over the lanes only M7 is free, so a north or south pin under an M7 strap
# cannot be reached, and pins crowded beside a strap overflow global routing.
# Each group of edge pins is spread again, in port order, evenly over the
# free M7 tracks of its span.
set keep_out 0.2
set blocked {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
        lappend blocked [list [expr {[$box xMin] / double($dbu) - $keep_out}] \
          [expr {[$box xMax] / double($dbu) + $keep_out}]]
      }
    }
  }
}

proc track_free {x} {
  foreach span $::blocked {
    lassign $span low high
    if {$x + 0.016 > $low && $x - 0.016 < $high} {
      return 0
    }
  }
  return 1
}

# West pins on M6 go to the nearest free M6 track off the core straps.
set m6_blocked {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M6"} {
        lappend m6_blocked [list [expr {[$box yMin] / double($dbu) - $keep_out}] \
          [expr {[$box yMax] / double($dbu) + $keep_out}]]
      }
    }
  }
}

proc m6_track_free {y} {
  foreach span $::m6_blocked {
    lassign $span low high
    if {$y + 0.016 > $low && $y - 0.016 < $high} {
      return 0
    }
  }
  return 1
}

set taken [dict create]
set west_pins {}
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  if {[$box xMin] != 0} {
    continue
  }
  set track [expr {round((([$box yMin] + [$box yMax]) / 2.0 / $dbu - 0.016) / 0.064)}]
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      if {[[$pin_box getTechLayer] getName] eq "M6"} {
        dict set taken $track 1
        lappend west_pins [list [$bterm getName] $track]
      }
    }
  }
}
set moved 0
foreach pin $west_pins {
  lassign $pin name track
  if {[m6_track_free [expr {$track * 0.064 + 0.016}]]} {
    continue
  }
  for {set step 1} {1} {incr step} {
    set found ""
    foreach candidate [list [expr {$track - $step}] [expr {$track + $step}]] {
      if {![dict exists $taken $candidate] && [m6_track_free [expr {$candidate * 0.064 + 0.016}]]} {
        set found $candidate
        break
      }
    }
    if {$found ne ""} {
      break
    }
  }
  dict set taken $found 1
  place_pin -pin_name $name -layer M6 -location [list 0.0 [expr {$found * 0.064 + 0.016}]] -force_to_die_boundary
  incr moved
}
puts "west pins moved off the M6 straps: $moved"

set die_top [[$block getDieArea] yMax]
foreach edge {0 1} {
  set pins {}
  foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    if {($edge == 0 && [$box yMin] == 0) || ($edge == 1 && [$box yMax] == $die_top)} {
      lappend pins [list [$bterm getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]
    }
  }
  set pins [lsort -real -index 1 $pins]

  # Groups are split where neighbouring pins stand more than 5 um apart.
  set groups {}
  set group {}
  foreach pin $pins {
    if {[llength $group] > 0 && [lindex $pin 1] - [lindex $group end 1] > 5.0} {
      lappend groups $group
      set group {}
    }
    lappend group $pin
  }
  lappend groups $group

  foreach group $groups {
    set first [expr {int(floor(([lindex $group 0 1] - 0.016) / 0.064))}]
    set last [expr {int(ceil(([lindex $group end 1] - 0.016) / 0.064))}]
    set free {}
    for {set track $first} {$track <= $last} {incr track} {
      set x [expr {$track * 0.064 + 0.016}]
      if {[track_free $x]} {
        lappend free $x
      }
    }
    set count [llength $group]
    if {[llength $free] < $count} {
      error "[llength $free] free M7 tracks for $count edge pins"
    }
    set y [expr {$edge == 0 ? 0.0 : $die_top / double($dbu)}]
    set index 0
    foreach pin $group {
      set slot [expr {$count == 1 ? 0 : round(double($index) * ([llength $free] - 1) / ($count - 1))}]
      place_pin -pin_name [lindex $pin 0] -layer M7 -location [list [lindex $free $slot] $y] -force_to_die_boundary
      incr index
    }
    puts [format "edge pins: %d over %d free M7 tracks from %.3f to %.3f um" $count [llength $free] \
      [lindex $free 0] [lindex $free end]]
  }
}

save_stage 3_2_pdn
