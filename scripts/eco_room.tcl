source flow/common/platform.tcl

set level $::env(LEVEL)
set corner $::env(CORNER)
set margin [expr {[info exists ::env(MARGIN)] ? $::env(MARGIN) : 20.0}]   ;# um around each group's cells
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/${level}_func.sdc"}]

proc stop {text} {
  puts "ECO ROOM FAIL $::level $::corner: $text"
  exit 1
}

foreach name {LAYOUT SPEF} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    stop "$name does not name a readable file"
  }
}

# LIBRARIES AND LAYOUT
foreach lib $libs($corner) {
  read_liberty $lib
}
if {[info exists ::env(BLOCK_LIB)]} {
  read_liberty $::env(BLOCK_LIB)
}
read_db $::env(LAYOUT)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# CONSTRAINTS AND PARASITICS
# The port budgets count from a register near the mean clock arrival, which
# the SDC picks when it is read, so the wires are read ahead of it as in
# sign-off. They are read again after it, because loads set by the SDC reach
# a net's model only on a new reading. Inside an output redirect the SDC
# defined no clock, so it is read plainly and its clocks are counted.
proc read_wires {} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
  read_spef $::env(SPEF)
  sta::set_path_divider /
}

read_wires
set ::clock_tree_built 1
read_sdc $sdc_file
if {![llength [all_clocks]]} {
  stop "$sdc_file defines no clock"
}
read_wires

# GROUPS
# Combinational groups are timed through their cells' outputs. Register
# groups are timed from their clock pins and to their data pins.
set groups {}
if {$level eq "tfu_lane"} {
  lappend groups round through [get_cells -quiet {u_round/*}]
} else {
  for {set lane 0} {$lane < 4} {incr lane} {
    lappend groups credit_check_$lane through [get_cells -quiet "u_walker.g_lane\[$lane\].u_credit_check/*"]
  }
  set step_registers {}
  foreach name {credits active pace turn} {
    lappend step_registers {*}[get_cells -quiet "u_walker.$name\[*"]
  }
  lappend groups walker_step registers $step_registers
}

# SLACK
proc worst {kind cells min_max} {
  if {$kind eq "through"} {
    set outputs [get_pins -quiet -of_objects $cells -filter "direction == output"]
    set selections [list [list -through $outputs]]
  } else {
    set selections [list [list -from $cells] [list -to $cells]]
  }
  set worst ""
  set worst_path ""
  foreach selection $selections {
    foreach path [find_timing_paths -path_delay $min_max {*}$selection -group_path_count 1 -sort_by_slack] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_path $selection
      }
    }
  }
  if {$worst eq ""} {
    stop "no $min_max path found for the group"
  }
  return [list $worst $worst_path]
}

# PLACEMENT ROOM
# Rows wholly inside the window around the group's cells are counted. Fill
# and decap cells count as free, taps and every other cell as taken.
proc room {cells} {
  set box {}
  foreach cell $cells {
    set bbox [[sta::sta_to_db_inst $cell] getBBox]
    set corners [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    if {$box eq ""} {
      set box $corners
    } else {
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, [lindex $corners 0])}] [expr {min($y0, [lindex $corners 1])}] \
                    [expr {max($x1, [lindex $corners 2])}] [expr {max($y1, [lindex $corners 3])}]]
    }
  }
  set grow [expr {round($::margin * $::units)}]
  lassign $box x0 y0 x1 y1
  set window [list [expr {$x0 - $grow}] [expr {$y0 - $grow}] [expr {$x1 + $grow}] [expr {$y1 + $grow}]]
  lassign $window wx0 wy0 wx1 wy1

  set nearby {}
  foreach inst [$::block getInsts] {
    set bbox [$inst getBBox]
    if {[$bbox xMax] > $wx0 && [$bbox xMin] < $wx1 && [$bbox yMax] > $wy0 && [$bbox yMin] < $wy1} {
      lappend nearby $inst
    }
  }

  set rows {}
  foreach row [$::block getRows] {
    set bbox [$row getBBox]
    if {[$bbox yMin] < $wy0 || [$bbox yMax] > $wy1} continue
    set left [expr {max([$bbox xMin], $wx0)}]
    set right [expr {min([$bbox xMax], $wx1)}]
    if {$right > $left} {
      dict set rows [$bbox yMin] [list $left $right [$bbox yMax]]
    }
  }

  set row_area 0.0
  set taken_area 0.0
  set spacer_area 0.0
  dict for {bottom span} $rows {
    lassign $span left right top
    set height [expr {$top - $bottom}]
    set row_area [expr {$row_area + double($right - $left) * $height}]
    set taken {}
    foreach inst $nearby {
      set bbox [$inst getBBox]
      if {[$bbox yMax] <= $bottom || [$bbox yMin] >= $top || [$bbox xMax] <= $left || [$bbox xMin] >= $right} continue
      set from [expr {max([$bbox xMin], $left)}]
      set to [expr {min([$bbox xMax], $right)}]
      if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        set spacer_area [expr {$spacer_area + double($to - $from) * $height}]
      } else {
        lappend taken [list $from $to]
      }
    }
    set end $left
    foreach interval [lsort -integer -index 0 $taken] {
      lassign $interval from to
      set from [expr {max($from, $end)}]
      if {$to > $from} {
        set taken_area [expr {$taken_area + double($to - $from) * $height}]
        set end $to
      }
    }
  }
  set scale [expr {double($::units) * $::units}]
  set box_um [lmap value $box { format %.2f [expr {double($value) / $::units}] }]
  return [list $box_um [dict size $rows] [expr {$row_area / $scale}] [expr {($row_area - $taken_area) / $scale}] \
    [expr {$spacer_area / $scale}]]
}

# REPORT
puts "ECO ROOM $level $corner: [file tail $::env(LAYOUT)], [file tail $::env(SPEF)], window $margin um"
puts [format "%-8s %-5s %-14s             setup %+7.1f ps  hold %+7.1f ps" $level $corner design \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_checks -path_delay [expr {$corner eq "slow" ? "max" : "min"}] -format full_clock_expanded \
  -fields {cap slew} -digits 1
foreach {name kind cells} $groups {
  if {![llength $cells]} {
    stop "group $name has no cells"
  }
  lassign [worst $kind $cells max] setup setup_selection
  lassign [worst $kind $cells min] hold hold_selection
  lassign [room $cells] box row_count row_area free_area spacer_area
  puts [format "%-8s %-5s %-14s cells %4d  setup %+7.1f ps  hold %+7.1f ps  box %s  rows %d  row area %.1f um2  free %.1f um2 (fill and decap %.1f um2)" \
    $level $corner $name [llength $cells] $setup $hold $box $row_count $row_area $free_area $spacer_area]
  set worst_selection [expr {$corner eq "slow" ? $setup_selection : $hold_selection}]
  set min_max [expr {$corner eq "slow" ? "max" : "min"}]
  report_checks -path_delay $min_max {*}$worst_selection -format full_clock_expanded -fields {cap slew} -digits 1
}
puts "ECO ROOM DONE $level $corner"
