source flow/common/corners.tcl

# Reads a saved stage and reports the worst setup path of each class that
# the level's class list names, with the place of every pin on the path, so
# that a path's length across the die can be read beside its slack.
set stage $::env(STAGE)
set step $::env(STEP)
set ::clock_tree_built [expr {$step ne "placement"}]
load_stage $stage
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PARASITICS
set_routing_layers -signal $::env(SIGNAL_LAYERS)
switch $step {
  placement -
  clock_tree {
    estimate_parasitics -placement
  }
  global_route {
    estimate_parasitics -global_routing
  }
  default {
    extract_parasitics -for_timing -ext_model_file $rcx_rules
  }
}

proc pin_place {pin} {
  if {[$pin is_top_level_port]} {
    set box [[sta::sta_to_db_port [$pin port]] getBBox]
  } else {
    set box [[sta::sta_to_db_pin $pin] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# CLASSES
# Each entry is a name and the arguments of find_timing_paths that select it.
set path_classes {}
source $::env(CLASSES_TCL)

set report [open $build/reports/${stage}_path_classes.rpt w]
puts $report "design $design stage $step corner [lindex $corners 0]"
puts $report [format "%-34s %9s %8s  %-50s %-50s" class slack_ps length_um startpoint endpoint]
set details {}
foreach {name selection} $path_classes {
  set path_ends [eval find_timing_paths $selection -path_delay max -group_path_count 1 -sort_by_slack]
  if {[llength $path_ends] == 0} {
    error "path class $name selects no path"
  }
  set path_end [lindex $path_ends 0]
  set pins [lreverse [[$path_end path] pins]]

  # The data path starts at the last clock pin, past the clock tree.
  set first 0
  for {set index 0} {$index < [llength $pins]} {incr index} {
    if {[regexp {(^|/)(CLK|[rw]?clk|cfg_clk)$} [get_full_name [lindex $pins $index]]]} {
      set first $index
    }
  }
  set pins [lrange $pins $first end]
  set length 0.0
  set last {}
  set lines {}
  foreach pin $pins {
    set place [pin_place $pin]
    if {$last ne {}} {
      set length [expr {$length + abs([lindex $place 0] - [lindex $last 0]) + abs([lindex $place 1] - [lindex $last 1])}]
    }
    set last $place
    lappend lines [format "  %-70s %8.2f %8.2f" [get_full_name $pin] {*}$place]
  }
  set start [lindex $pins 0]
  set start_name [format "%s (%.1f %.1f)" [get_full_name $start] {*}[pin_place $start]]
  set end_name [format "%s (%.1f %.1f)" [get_full_name [lindex $pins end]] {*}[pin_place [lindex $pins end]]]
  puts $report [format "%-34s %+9.1f %8.1f  %-50s %-50s" $name [expr {[$path_end slack] * 1e12}] $length $start_name $end_name]
  lappend details "$name" {*}$lines
}
puts $report ""
puts $report "pins of each worst path, x and y in um"
foreach line $details {
  puts $report $line
}
close $report
