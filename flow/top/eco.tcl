source flow/common/corners.tcl
source flow/top/reports.tcl
set ::clock_tree_built 1
load_stage 5_2_route
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M2-M7
# Only -for_timing hands the extracted wires to timing at once. Without it
# this stage timed the routed top with no wire load at all, and counted
# hold violations that sign-off did not see, up to top-r2's first run.
extract_parasitics -for_timing -ext_model_file $rcx_rules

# The port budgets count from a register near the mean clock arrival, which
# is chosen when the SDC is read, so it is read again on extracted wires.
# Loads set by the SDC are timed right only after a new extraction.
read_constraints
extract_parasitics -for_timing -ext_model_file $rcx_rules

set block [ord::get_db_block]

# VIOLATIONS
# The stage always runs, so that the final database has one origin. It
# repairs only the kinds of violation that the extracted routes show at the
# slow or fast corner, since a setup repair without a failing path still
# resizes the whole design. Extraction drops the router's patches from the
# database in memory, so an unchanged layout is taken over as it was saved,
# and a changed one is routed again before it is saved.
# Paths are counted below a margin of 5 ps, which sign-off's view of the
# clock arrivals can take away (top-r3 read +1.6 ps of hold where this stage
# had left +0.5 ps).
set setup_margin 5
set hold_margin 5

proc thin_paths {kind margin} {
  set count 0
  foreach scene {slow fast} {
    with_output_to_variable text {
      report_checks -path_delay $kind -scenes $scene -format end -group_path_count 1000 -slack_max $margin
    }
    incr count [regexp -all {\((MET|VIOLATED)\)} $text]
  }
  return $count
}

# Sign-off judges slew and load on every net in each mode, the scan enable's
# too, which the function mode holds at 0 by case analysis, so that no slew
# reaches its tree here. The electrical count and repair therefore run with
# that case analysis lifted (run top-r2's first electrical check read
# 0.317 ns at u_lane0/scan_en against the lane view's 0.311).
proc scan_enable_free {script} {
  unset_case_analysis [get_ports scan_en]
  uplevel 1 $script
  set_case_analysis 0 [get_ports scan_en]
}

# Sign-off wants a buffer between every port and the logic. Timing repair
# may take a port's buffer out as it removes buffers from a path (the 1.2 GHz
# grade's placement lost the one of cfg_rst_n), so such ports are counted
# too, and buffered again below.
proc unbuffered_ports {} {
  set ports {}
  foreach bterm [$::block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] ne "SIGNAL" || $net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$master isBlock] && ![string match BUF* [$master getName]]} {
        lappend ports $bterm
        break
      }
    }
  }
  return $ports
}

proc violations {} {
  set setup [thin_paths max $::setup_margin]
  set hold [thin_paths min $::hold_margin]
  scan_enable_free {
    set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  }
  return [list $setup $hold $electrical [llength [unbuffered_ports]]]
}

lassign [violations] setup hold electrical ports
puts "eco: $setup setup and $hold hold paths under their margins, $electrical slew or load violations, $ports ports without a buffer on the routed database"

# CROSSTALK CURES
# A cure list from the crosstalk screen of an earlier run of the same layout
# names nets and drivers of this routed database, so it is only valid while
# nothing upstream changes. An entry whose net or driver is not found here
# stops the stage rather than leave a net uncured.
set crosstalk_cures {}
file delete -force $build/reports/6_eco_cures.tsv
if {[info exists ::env(CROSSTALK_CURES)] && $::env(CROSSTALK_CURES) ne ""} {
  source $::env(CROSSTALK_CURES)
  puts "eco: [llength $crosstalk_cures] crosstalk cures in $::env(CROSSTALK_CURES)"
}

proc driver_term {net driver} {
  if {[string first / $driver] < 0} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $driver} {
        return $bterm
      }
    }
    return ""
  }
  set split [string last / $driver]
  set inst [$::block findInst [string range $driver 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    return ""
  }
  set iterm [$inst findITerm [string range $driver [expr {$split + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] ne $net} {
    return ""
  }
  return $iterm
}

proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [$::block getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc apply_crosstalk_cures {cures report_file} {
  set report [open $report_file w]
  puts $report "net\tdriver\taction\tcell\tbefore_mv\tafter_mv\tresult\tinstance"
  set stale {}
  set cured {}
  set counts [dict create resize 0 buffer 0 spacing 0]
  set area 0.0
  foreach cure $cures {
    lassign $cure net_name driver action cell before after
    set net [$::block findNet $net_name]
    set term [expr {$net eq "NULL" ? "" : [driver_term $net $driver]}]
    if {$term eq ""} {
      lappend stale "$net_name ($driver)"
      puts $report [join [list $net_name $driver $action $cell $before $after stale -] \t]
      continue
    }
    set instance -
    switch $action {
      resize {
        set inst [$term getInst]
        set instance [$inst getName]
        set old [[$inst getMaster] getName]
        if {$old ne $cell} {
          replace_cell $instance $cell
          set area [expr {$area + [master_area $cell] - [master_area $old]}]
        }
        lappend cured $instance
      }
      buffer {
        set instance [get_full_name [insert_buffer -net [get_nets $net_name] -buffer_cell $cell \
          -buffer_name crosstalk_buffer -net_name crosstalk_net]]
        set area [expr {$area + [master_area $cell]}]
        lappend cured $instance
      }
      spacing {
        assign_ndr -ndr crosstalk_spacing -net $net_name
        dict set ::crosstalk_spaced $net_name $net
      }
      default {
        close $report
        error "crosstalk cure of $net_name: unknown action $action"
      }
    }
    dict incr counts $action
    puts $report [join [list $net_name $driver $action $cell $before $after applied $instance] \t]
  }
  close $report
  if {[llength $stale] > 0} {
    error "[llength $stale] crosstalk cures name a net or driver that this database lacks (first [lindex $stale 0]);\
      the list was made from another layout and must be made again from this run's final layout"
  }
  puts "eco: crosstalk cures: [dict get $counts resize] drivers resized, [dict get $counts buffer] buffers,\
    [dict get $counts spacing] nets spaced, [format %.2f $area] um2 added"
  return [lsort -unique $cured]
}

if {$setup + $hold + $electrical + $ports == 0 && [llength $crosstalk_cures] == 0} {
  file copy -force $build/5_2_route.odb $build/6_final.odb
  file copy -force $build/5_2_route.def $build/6_final.def
} else {
  # Pins and places of every net before the repair, to find the nets that it
  # touched.
  proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getOrient] {*}[$inst getLocation]]
    }
    return [lsort $pins]
  }
  set before_pins [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set before_pins [$net getName] [net_pins $net]
    }
  }

  remove_fillers
  global_route -start_incremental
  foreach bterm [unbuffered_ports] {
    set buffer [insert_buffer -net [get_nets -of_objects [get_ports [$bterm getName]]] \
      -buffer_cell BUFx3_ASAP7_75t_SL -buffer_name [$bterm getName]_buffer]
    puts "eco: [$bterm getName] buffered by [get_full_name $buffer]"
  }
  if {$electrical > 0} {
    scan_enable_free {
      repair_design
    }
  }

  # Cured drivers and buffers are held through the timing repairs below, which
  # would otherwise size them back or take the buffers out of their paths.
  set crosstalk_spaced [dict create]
  set crosstalk_held {}
  if {[llength $crosstalk_cures] > 0} {
    # Double spacing on every routing layer, default width
    create_ndr -name crosstalk_spacing -spacing *2
    set crosstalk_held [apply_crosstalk_cures $crosstalk_cures $build/reports/6_eco_cures.tsv]
    scan_enable_free {
      set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    }
    puts "eco: $electrical slew or load violations after the crosstalk cures"
    if {$electrical > 0} {
      scan_enable_free {
        repair_design
      }
    }
    set_dont_touch [get_cells $crosstalk_held]
  }

  # The electrical repair adds and resizes buffers on timed paths (it took
  # 45 ps from cret0_data[119] in top-r2), so setup and hold are counted
  # again after it.
  set setup [thin_paths max $setup_margin]
  set hold [thin_paths min $hold_margin]
  puts "eco: $setup setup and $hold hold paths under their margins after the electrical repair"
  if {$setup > 0} {
    repair_timing -setup -setup_margin $setup_margin
  }
  if {$hold > 0} {
    repair_timing -hold -hold_margin $hold_margin {*}$::env(HOLD_ARGS)
  }
  if {[llength $crosstalk_held] > 0} {
    unset_dont_touch [get_cells $crosstalk_held]
  }
  detailed_placement

  # Wires of every net whose pins changed or moved are taken out, so that the
  # router connects it afresh.
  set touched [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $before_pins $name] || [dict get $before_pins $name] ne [net_pins $net]} {
      dict set touched $name $net
    }
  }
  set touched [dict merge $touched $crosstalk_spaced]
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $touched] nets rerouted"
  global_route -end_incremental
  if {[dict size $touched] == 0} {
    # The repair changed nothing, so the saved routed top stands.
    file copy -force $build/5_2_route.odb $build/6_final.odb
    file copy -force $build/5_2_route.def $build/6_final.def
  } else {
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    # The revision's spare pins keep their M2 and M3 stubs here too.
    if {[info exists ::env(SPARE_GRID)]} {
      source flow/common/spare_access.tcl
      reserve_spare_access
    }
    detailed_route -output_drc $build/reports/6_eco_drc.rpt -droute_end_iter 64 -verbose 1
    if {[info exists ::env(SPARE_GRID)]} {
      release_spare_access
    }
    save_stage 6_final
  }
  extract_parasitics -for_timing -ext_model_file $rcx_rules
  read_constraints
  extract_parasitics -for_timing -ext_model_file $rcx_rules
  lassign [violations] setup hold electrical ports
  puts "eco: $setup setup and $hold hold paths under their margins, $electrical slew or load violations, $ports ports without a buffer after the repair"
}

# REPORTS
report_stage 6_final
report_clock_arrivals 6_final
check_antennas -report_file $build/reports/6_final_antenna.rpt
