# STAGE SUMMARY
# Setup and hold at the slow and fast corners, area and limit violators.
proc report_stage {stage} {
  set report [open $::build/reports/${stage}_summary.rpt w]
  foreach scene {slow fast} {
    with_output_to_variable text {
      report_check_types -scenes $scene -max_delay -min_delay -digits 1
    }
    puts $report "CORNER $scene"
    puts $report $text
  }
  with_output_to_variable text {
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
    report_design_area
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_check_types -min_pulse_width -min_period -violators
  }
  puts $report $text
  close $report

  report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded -digits 1 \
    > $::build/reports/${stage}_setup.rpt
  report_checks -path_delay min -scenes fast -group_path_count 20 -format full_clock_expanded -digits 1 \
    > $::build/reports/${stage}_hold.rpt
  report_checks -path_delay min -scenes slow -group_path_count 5 -format full_clock_expanded -digits 1 \
    >> $::build/reports/${stage}_hold.rpt
}

# CLOCK TREE
# Arrival of the active edge at every register clock pin, midway between
# early and late, by clock and corner. Each lane is counted at its pin plus
# the insertion delay of its timing view, and register files at their pins.
# Registers that talk to ports are listed apart, since their spread bounds
# the port budgets.
proc clock_pin_arrival {pin scene} {
  with_output_to_variable text {
    report_arrival -scene $scene -digits 3 $pin
  }
  if {[regexp {\(([^ ]+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    return [list $clock [expr {($early + $late) / 2.0}]]
  }
  return {}
}

proc report_clock_arrivals {stage} {
  set data_ports {sreq_* sres_* creq* cret* cfg_req cfg_we cfg_addr* cfg_wdata* cfg_ack cfg_rdata*}
  set port_registers {}
  foreach cell [get_fanout -from [get_ports -filter "direction == input" $data_ports] -endpoints_only -only_cells] {
    dict set port_registers [get_full_name $cell] 1
  }
  foreach cell [get_fanin -to [get_ports -filter "direction == output" $data_ports] -startpoints_only -only_cells] {
    dict set port_registers [get_full_name $cell] 1
  }

  set report [open $::build/reports/${stage}_clock.rpt w]
  foreach scene {slow typical fast} {
    array unset arrivals
    foreach pin [all_registers -clock_pins] {
      set found [clock_pin_arrival $pin $scene]
      if {$found eq ""} {
        continue
      }
      lassign $found clock time
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {$master eq "tfu_lane"} {
        set kind lane
      } elseif {[string match fakeregfile* $master]} {
        set kind register_file
      } elseif {[dict exists $port_registers [get_full_name $cell]]} {
        set kind port_register
      } else {
        set kind register
      }
      lappend arrivals([list $clock $kind]) [list $time [get_full_name $pin]]
    }
    foreach clock [lsort -unique [lmap key [array names arrivals] {lindex $key 0}]] {
      set times {}
      foreach kind {register port_register register_file} {
        if {[info exists arrivals([list $clock $kind])]} {
          lappend times {*}[lmap entry $arrivals([list $clock $kind]) {lindex $entry 0}]
        }
      }
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      puts $report [format "%-8s %-8s mean arrival %.1f ps over %d pins" $scene $clock $mean [llength $times]]
      foreach kind {register port_register register_file lane} {
        if {![info exists arrivals([list $clock $kind])]} {
          continue
        }
        set sorted [lsort -real -index 0 $arrivals([list $clock $kind])]
        lassign [lindex $sorted 0] first first_pin
        lassign [lindex $sorted end] last last_pin
        puts $report [format "  %-14s %5d  %7.1f .. %7.1f ps  (%s .. %s)" $kind [llength $sorted] \
          $first $last $first_pin $last_pin]
      }
    }
  }

  set worst 0.0
  set worst_pin ""
  foreach pin [all_registers -clock_pins] {
    with_output_to_variable text {
      report_slews -scenes typical -digits 1 $pin
    }
    foreach value [regexp -all -inline {[0-9]+\.[0-9]+} $text] {
      if {$value > $worst} {
        set worst $value
        set worst_pin [get_full_name $pin]
      }
    }
  }
  puts $report [format "worst clock pin slew at typical %.1f ps at %s" $worst $worst_pin]
  with_output_to_variable text {
    report_clock_latency -include_internal_latency -digits 1
    report_clock_skew -include_internal_latency -digits 1
  }
  puts $report $text
  close $report
}
