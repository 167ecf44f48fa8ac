source flow/common/platform.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/ordesa_tfu_$mode.sdc"}]
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
set endpoint_count 2000                             ;# worst endpoints searched for crossing paths
set paths_each 2                                   ;# printed for each lane, direction and kind

proc stop {text} {
  puts "FLAT TIMING FAIL $::mode $::corner: $text"
  exit 1
}

foreach name {TOP_NETLIST TOP_SPEF LANE_NETLIST LANE_SPEF} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    stop "$name does not name a readable file"
  }
}

# LIBRARIES
# The lanes come from their netlist, so no Liberty view of tfu_lane is read.
foreach lib $libs($corner) {
  read_liberty $lib
}

# NETLISTS
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
with_output_to_variable messages {
  link_design ordesa_tfu
}
puts -nonewline $messages

# Tap cells are physical only and have no Liberty view, so they link as
# black boxes. Any other missing module stops the check.
foreach {line module} [regexp -all -inline -line {module (\S+) not found.*$} $messages] {
  if {![string match TAPCELL_* $module]} {
    stop "the netlists do not link ($module)"
  }
}
foreach lane $lanes {
  set instance [get_cells -quiet $lane]
  if {![llength $instance] || ![get_property $instance is_hierarchical]} {
    stop "$lane is not linked to the lane's netlist"
  }
}

# CONSTRAINTS
# The SDC is read ahead of the parasitics, because read_spef adds to a
# network that is already there, so a second reading would double every wire.
# Inside an output redirect the SDC was once seen to define no clock without
# an error, so its messages go to a log and its clocks are counted.
set ::clock_tree_built 1
set sdc_log [file tempfile log_name]
close $sdc_log
log_begin $log_name
set failed_read [catch {read_sdc $sdc_file} error]
log_end
set sdc_log [open $log_name]
set messages [read $sdc_log]
close $sdc_log
file delete $log_name
if {$failed_read} {
  stop "$sdc_file does not read: $error"
}
if {[regexp {not found|does nothing} $messages]} {
  stop "$sdc_file names objects that the design lacks"
}
if {[llength [all_clocks]] != 2} {
  stop "$sdc_file defines [llength [all_clocks]] clocks, not clk and cfg_clk"
}

# PARASITICS
# The top's SPEF is read ahead of the lanes', so that each boundary net's
# network runs on through the lane's pin to the loads inside.
read_spef $::env(TOP_SPEF)
foreach lane $lanes {
  read_spef -path $lane $::env(LANE_SPEF)
}

# The lanes' weight banks have a typical view only. The lane's own
# constraints give them twice the derate, and the top's have no such macro.
set weight_banks [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay $weight_banks
set_timing_derate -late 1.10 -cell_delay $weight_banks

# ANNOTATION
# A second output of an adder cell that drives nothing has no net in the
# SPEF and is left out. Every other driver must have its whole network.
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} \
        $annotation -> unannotated listed partial]} {
  stop "no annotation summary"
}
set open_outputs 0
set missing {}
foreach name [regexp -all -inline {\S+} $listed] {
  set pin [get_pins -quiet $name]
  set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : ""}]
  set loads [expr {$net ni {"" NULL} ? [get_pins -quiet -of_objects $net -filter "direction == input"] : ""}]
  if {[llength $pin] && ![llength $loads]} {
    incr open_outputs
  } else {
    lappend missing $name
  }
}
puts "Parasitics: $open_outputs unloaded outputs left out, [llength $missing] drivers unannotated, $partial partially"
if {[llength $missing] || $partial > 0} {
  stop "parasitics missing on [llength $missing] drivers (first [lindex $missing 0]) and partial on $partial"
}

# SLACK
set failed 0
foreach {check min_max} {setup max hold min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $min_max]]
  set total [total_negative_slack -$min_max]
  if {![string is double -strict $worst] || abs($worst) > 1e6} {
    stop "no $check path was timed"
  }
  set verdict [expr {$worst < 0 ? "FAIL" : "PASS"}]
  puts [format "%-5s %-5s %-5s WNS %9.1f ps  TNS %11.1f ps  %s" $mode $corner $check $worst $total $verdict]
  if {$worst < 0} {
    incr failed
    report_checks -path_delay $min_max -group_path_count 10 -slack_max 0 -format end
    report_checks -path_delay $min_max -format full_clock_expanded -digits 1
  }
}

# PATHS ACROSS THE LANE BOUNDARY
# The worst endpoints of the paths through any lane pin are sorted by lane,
# direction and kind, and the first few of each are printed. Scan paths are
# kept apart, so that the chains do not hide the data and credit paths.
set lane_pins [get_pins -of_objects [get_cells $lanes]]
foreach {check min_max} {setup max hold min} {
  set ends [find_timing_paths -path_delay $min_max -through $lane_pins \
    -group_path_count $endpoint_count -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    stop "no $check path crosses a lane boundary"
  }
  set shown {}
  foreach end $ends {
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    if {[regexp {^(u_lane\d)/} $finish -> lane]} {
      set direction in
    } elseif {[regexp {^(u_lane\d)/} $start -> lane]} {
      set direction out
    } else {
      stop "path $start -> $finish crosses no lane boundary"
    }
    set kind [expr {[regexp {/SI$|^scan_out} $finish] ? "scan" : "data"}]
    set key "$lane $direction $kind"
    if {[dict exists $shown $key] && [dict get $shown $key] >= $paths_each} {
      continue
    }
    dict incr shown $key
    puts [format "%-5s %-5s %-5s %-7s %-3s %-4s %9.1f ps  %s -> %s" \
      $mode $corner $check $lane $direction $kind [get_property $end slack] $start $finish]
  }
  set first [lindex $ends 0]
  foreach end $ends {
    if {![regexp {/SI$|^scan_out} [get_full_name [get_property $end endpoint]]]} {
      set first $end
      break
    }
  }
  report_checks -path_delay $min_max -through $lane_pins -to [get_property $first endpoint] \
    -format full_clock_expanded -digits 1
}

if {$failed} {
  stop "negative slack"
}
puts "FLAT TIMING PASS $mode $corner"
