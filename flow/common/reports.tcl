# CLOCK TREE
# Insertion delay and skew at every corner, and the worst clock-pin slew of
# the registers and macros at the typical corner.
proc report_clock_tree {file} {
  set report [open $file w]
  foreach corner [sta::corners] {
    set name [$corner name]
    puts $report "CORNER $name"
    with_output_to_variable text { report_clock_latency -corner $name -digits 1 }
    puts $report $text
    with_output_to_variable text { report_clock_skew -corner $name -digits 1 }
    puts $report $text
  }
  set worst 0.0
  set worst_pin ""
  foreach pin [all_registers -clock_pins] {
    with_output_to_variable text { report_slews -corner typical -digits 1 $pin }
    foreach value [regexp -all -inline {[0-9]+\.[0-9]+} $text] {
      if {$value > $worst} {
        set worst $value
        set worst_pin [get_full_name $pin]
      }
    }
  }
  puts $report "worst clock pin slew at typical $worst ps at $worst_pin"
  close $report
}

# SUMMARY
proc report_stage_summary {file} {
  set report [open $file w]
  foreach corner [sta::corners] {
    set name [$corner name]
    foreach {check option} {setup -max_delay hold -min_delay} {
      with_output_to_variable text { report_check_types $option -corner $name -digits 1 }
      if {[regexp {\n\S+\s+(-?[0-9.]+)} $text -> slack]} {
        puts $report [format "%-8s %-5s worst slack %7.1f ps" $name $check $slack]
      }
    }
  }
  with_output_to_variable text {
    report_tns -max -digits 1
    report_tns -min -digits 1
    report_design_area
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
  puts $report $text
  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict incr counts [expr {[[$inst getMaster] isBlock] ? "macros" : "cells"}]
  }
  puts $report "instances: $counts"
  close $report
}

# PORT REGISTERS AND MACROS
# Clock arrival of the registers next to the ports and of the macros' clock
# pins, against the mean arrival of all registers, at every corner.
proc report_clock_window {file clock} {
  set registers {}
  foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only] {
    lappend registers [get_full_name [$pin instance]]
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
    lappend registers [get_full_name [$pin instance]]
  }
  set registers [lsort -unique $registers]
  set macro_pins {}
  foreach pin [all_registers -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend macro_pins $pin
    }
  }

  set report [open $file w]
  dict for {corner pins} [::clock_arrival::sinks $clock] {
    set mean [::clock_arrival::mean $pins]
    set low 1e9
    set high -1e9
    dict for {pin time} $pins {
      if {[get_full_name [$pin instance]] in $registers} {
        set low [expr {min($low, $time - $mean)}]
        set high [expr {max($high, $time - $mean)}]
      }
    }
    puts $report [format "%-8s mean %6.1f ps  port registers %6.1f to %6.1f ps from the mean" $corner $mean $low $high]
    foreach pin $macro_pins {
      with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
      if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        puts $report [format "         macro %-45s %6.1f ps from the mean" [get_full_name $pin] [expr {($early + $late) / 2 - $mean}]]
      }
    }
  }
  close $report
}
