# Global route and repair of a clock tree stage again, net by net against the repair of the saved stage.
source flow/common/corners.tcl
set ::clock_tree_built 1

set stages $::env(STAGE_DIR)
set out_dir $::env(OUT_DIR)
set list_file $::env(LIST_FILE)
foreach file [list $stages/5_cts.odb $list_file] {
  if {![file exists $file]} {
    error "missing $file"
  }
}
file mkdir $out_dir
read_db $stages/5_cts.odb
read_constraints
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set buffer_pattern {^(BUF|HB|INV|CKINV)}

# ROUTING AS IN THE STAGE
# Layers, adjustment, clock wires and the covers over the lanes are those of
# the level's routing stage.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
if {$::env(LAYER_ADJUSTMENT) ne ""} {
  set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(LAYER_ADJUSTMENT)
}
if {$::env(CLOCK_WIRE_LAYER) ne ""} {
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
}

# Lanes, and the register files that are blocks to the router too
set lane_boxes {}
set macro_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "tfu_lane"} {
    lappend lane_boxes [$inst getBBox]
  } elseif {[$master isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}

# Lanes closed below M7 but for a band along their port edge, as the top's
# routing stage does.
if {$::env(COVER_LANES)} {
  set die_top [[$block getDieArea] yMax]
  set band [expr {round(1.5 * $dbu)}]
  foreach box $lane_boxes {
    if {[$box yMax] == $die_top} {
      set low [expr {[$box yMin] + $band}]
      set high [$box yMax]
    } else {
      set low [$box yMin]
      set high [expr {[$box yMax] - $band}]
    }
    foreach layer {M1 M2 M3 M4 M5 M6} {
      odb::dbObstruction_create $block [$tech findLayer $layer] [$box xMin] $low [$box xMax] $high
    }
  }
}

# The hook comes before the global route, as in the revision's flow.
if {$::env(REPAIR_HOOK) ne ""} {
  source $::env(REPAIR_HOOK)
}
global_route -congestion_report_file $out_dir/congestion_first.rpt
estimate_parasitics -global_routing

proc worst_slacks {} {
  return [format "setup %+.1f hold %+.1f" [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12}] \
    [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e12}]]
}
set slacks_routed [worst_slacks]

# NETS OF THE SAVED REPAIR
# Each buffer of the saved stage's repair is traced up to the first driver
# that the clock tree stage has. Its net there is the net that was repaired.
proc stage_pin {name} {
  if {[string match port:* $name]} {
    set bterm [$::block findBTerm [string range $name 5 end]]
    return [expr {$bterm eq "NULL" ? "" : $bterm}]
  }
  set slash [string last / $name]
  set inst [$::block findInst [string range $name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    return ""
  }
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  return [expr {$iterm eq "NULL" ? "" : $iterm}]
}

set handle [open $list_file]
gets $handle header
if {$header ne "buffer\tcell\tarea_um2\tx_um\ty_um\tnet\tupstream\tloads"} {
  error "$list_file: unknown header"
}
set saved_count 0
set saved_area 0.0
set unresolved 0
set saved_nets [dict create]
set saved_buffers [dict create]
while {[gets $handle line] >= 0} {
  lassign [split $line \t] name cell area x y net upstream loads
  if {[$block findInst $name] ne "NULL"} {
    continue
  }
  incr saved_count
  set saved_area [expr {$saved_area + $area}]
  set root ""
  foreach pin [split $upstream ,] {
    set root [stage_pin $pin]
    if {$root ne ""} {
      break
    }
  }
  # A driver that later repairs rebuilt has no earlier twin, so the net is
  # then the one that most of the loads were on.
  if {$root eq "" || [$root getNet] eq "NULL"} {
    set votes [dict create]
    foreach pin [split $loads ,] {
      set load [stage_pin $pin]
      if {$load ne "" && [$load getNet] ne "NULL"} {
        dict incr votes [[$load getNet] getName]
      }
    }
    if {[dict size $votes] > 0} {
      set root [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
      set root [$block findNet $root]
      dict lappend saved_nets [$root getName] $name
      dict set saved_buffers $name [list $cell $area]
      continue
    }
    incr unresolved
    puts "repair_buffers: no driver of $name at the clock tree stage"
    continue
  }
  set root_net [[$root getNet] getName]
  dict lappend saved_nets $root_net $name
  dict set saved_buffers $name [list $cell $area]
}
close $handle
puts "repair_buffers: [dict size $saved_nets] nets hold $saved_count buffers of the saved repair, $unresolved not traced"

# NET FIGURES
# Worst pin of the net against each limit, as report_check_types gives it.
proc limit_check {net_name kind} {
  with_output_to_variable text {
    report_check_types -net $net_name -$kind
  }
  set title [dict get {max_slew "max slew" max_capacitance "max capacitance" max_fanout "max fanout"} $kind]
  if {[string trim $text] eq ""} {
    return [list NA NA NA]
  }
  if {![string match "*$title*" $text]} {
    error "report_check_types on $net_name: no $title section"
  }
  if {![regexp -line {^\S+\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \((MET|VIOLATED)\)} $text -> limit value slack]} {
    error "report_check_types on $net_name: no $title row in\n$text"
  }
  return [list $value $limit $slack]
}

# A guide counts from two um inside a block, clear of the band at its edge.
proc guides_over {net boxes} {
  set inset [expr {2 * $::dbu}]
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    foreach block $boxes {
      if {[$box xMax] > [$block xMin] + $inset && [$box xMin] < [$block xMax] - $inset &&
          [$box yMax] > [$block yMin] + $inset && [$box yMin] < [$block yMax] - $inset} {
        return 1
      }
    }
  }
  return 0
}

proc route_length {net} {
  set length 0
  foreach {vias dbu_length} [grt::route_layer_lengths $net] {
    incr length $dbu_length
  }
  return [expr {$length / double($::dbu)}]
}

proc net_driver_pin {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list [get_ports [$bterm getName]] "port:[$bterm getName]" port]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      return [list [get_pins $name] $name [[[$iterm getInst] getMaster] getName]]
    }
  }
  return [list "" none none]
}

proc block_pins {net lane} {
  set count 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] && ([$master getName] eq "tfu_lane") == $lane} {
      incr count
    }
  }
  return $count
}

proc net_figures {net} {
  lassign [net_driver_pin $net] driver driver_name driver_cell
  set setup NA
  set hold NA
  if {$driver ne ""} {
    set value [get_property $driver slack_max]
    if {[string is double -strict $value]} {
      set setup [format %.1f $value]
    }
    set value [get_property $driver slack_min]
    if {[string is double -strict $value]} {
      set hold [format %.1f $value]
    }
  }
  set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
  set lanes [block_pins $net 1]
  set macros [block_pins $net 0]
  set name [$net getName]
  return [list $driver_name $driver_cell $loads $lanes [guides_over $net $::lane_boxes] \
    $macros [guides_over $net $::macro_boxes] [format %.1f [route_length $net]] \
    {*}[limit_check $name max_slew] {*}[limit_check $name max_capacitance] {*}[limit_check $name max_fanout] \
    $setup $hold]
}

# The longest wire that the repair leaves unbuffered, in um
set max_wire_um [expr {[rsz::find_max_wire_length] * 1e6}]
puts [format "repair_buffers: longest wire without a buffer %.1f um" $max_wire_um]

set figures [dict create]
dict for {net_name buffers} $saved_nets {
  dict set figures $net_name [net_figures [$block findNet $net_name]]
}

# TRIAL REPAIR
# The repair of the routing stage, with the settings of the hook file (none
# for a plain replay).
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
global_route -start_incremental
repair_design

proc root_net {inst} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input $iterm
        break
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [dict exists $::before [$driver getName]]} {
      return [$net getName]
    }
    set inst $driver
  }
  return ""
}

set trial_nets [dict create]
set trial_count 0
set trial_area 0.0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    continue
  }
  set master [$inst getMaster]
  if {![regexp $buffer_pattern [$master getName]]} {
    continue
  }
  incr trial_count
  set trial_area [expr {$trial_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set root [root_net $inst]
  if {$root eq ""} {
    set root "(untraced)"
  }
  dict lappend trial_nets $root [$inst getName]
}
puts [format "repair_buffers: the trial repair put %d buffers (%.1f um2) on %d nets" \
  $trial_count $trial_area [dict size $trial_nets]]
set slacks_repaired [worst_slacks]

# NET TABLE
# Every net that the saved repair or the trial buffered, with its figures
# on the global routes before any repair.
set table [open $out_dir/nets.tsv.new w]
puts $table [join {net saved_buffers saved_area_um2 trial_buffers driver driver_cell loads lane_pins over_lane
  macro_pins over_macro
  route_um slew_ps slew_limit_ps slew_slack_ps cap_ff cap_limit_ff cap_slack_ff fanout fanout_limit fanout_slack
  setup_slack_ps hold_slack_ps} \t]
foreach net_name [lsort -unique [concat [dict keys $saved_nets] [dict keys $trial_nets]]] {
  set saved [expr {[dict exists $saved_nets $net_name] ? [llength [dict get $saved_nets $net_name]] : 0}]
  set area 0.0
  if {$saved} {
    foreach buffer [dict get $saved_nets $net_name] {
      set area [expr {$area + [lindex [dict get $saved_buffers $buffer] 1]}]
    }
  }
  set trial [expr {[dict exists $trial_nets $net_name] ? [llength [dict get $trial_nets $net_name]] : 0}]
  if {![dict exists $figures $net_name]} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      dict set figures $net_name [lrepeat 20 NA]
    } else {
      dict set figures $net_name [net_figures $net]
    }
  }
  puts $table [join [list $net_name $saved [format %.4f $area] $trial {*}[dict get $figures $net_name]] \t]
}
close $table
file rename -force $out_dir/nets.tsv.new $out_dir/nets.tsv

# REST OF THE STAGE
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt
estimate_parasitics -global_routing

# Slew and load count with the scan enable's case analysis lifted, as the
# ECO stage counts them for sign-off.
set scan_enable [get_ports -quiet scan_en]
if {$scan_enable ne ""} {
  unset_case_analysis $scan_enable
}
set slew [sta::max_slew_violation_count]
set load [sta::max_capacitance_violation_count]
set fanout [sta::max_fanout_violation_count]
with_output_to_variable electrical {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
if {$scan_enable ne ""} {
  set_case_analysis 0 $scan_enable
}
set handle [open $out_dir/electrical.rpt w]
puts $handle $electrical
close $handle

# Each pin over its limit, with whether its net crosses a lane
set violators [open $out_dir/violators.tsv w]
puts $violators "kind\tpin\tnet\tlimit\tvalue\tlane_pins\tover_lane\tmacro_pins\tover_macro"
set kind ""
foreach line [split $electrical \n] {
  if {[regexp {^max (slew|capacitance|fanout)} $line -> kind]} {
    continue
  }
  if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \(VIOLATED\)} $line -> pin limit value]} {
    set object [get_pins -quiet $pin]
    if {$object eq ""} {
      set object [get_ports $pin]
    }
    set net [$block findNet [get_full_name [get_nets -of_objects $object]]]
    puts $violators [join [list $kind $pin [$net getName] $limit $value [block_pins $net 1] \
      [guides_over $net $lane_boxes] [block_pins $net 0] [guides_over $net $macro_boxes]] \t]
  }
}
close $violators

set summary [open $out_dir/trial.txt w]
puts $summary "saved_repair_buffers $saved_count"
puts $summary [format "saved_repair_area_um2 %.1f" $saved_area]
puts $summary "saved_repair_nets [dict size $saved_nets]"
puts $summary "untraced $unresolved"
puts $summary "trial_repair_buffers $trial_count"
puts $summary [format "trial_repair_area_um2 %.1f" $trial_area]
puts $summary "trial_repair_nets [dict size $trial_nets]"
puts $summary [format "max_wire_um %.1f" $max_wire_um]
puts $summary "slacks_before_repair_ps $slacks_routed"
puts $summary "slacks_after_electrical_repair_ps $slacks_repaired"
puts $summary "slacks_after_stage_ps [worst_slacks]"
set area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts $summary "cells $cells"
puts $summary [format "cell_area_um2 %.1f" $area]
puts $summary "slew_violations $slew"
puts $summary "capacitance_violations $load"
puts $summary "fanout_violations $fanout"
close $summary

write_db $out_dir/$::env(STAGE_NAME).odb
write_def $out_dir/$::env(STAGE_NAME).def
