# Hold buffers of a routed level by the stage that added them and by the kind of path they pad.
source flow/common/corners.tcl
set ::clock_tree_built 1

set stages $::env(STAGE_DIR)
set final $::env(FINAL_STAGE)
set out_dir $::env(OUT_DIR)
set stage_lists {}
foreach {step file} $::env(STAGE_LISTS) {
  if {![file exists $file]} {
    error "missing $file"
  }
  lappend stage_lists $step $file
}
if {![file exists $stages/$final.odb]} {
  error "missing $stages/$final.odb"
}
file mkdir $out_dir

# FIRST APPEARANCE
set first [dict create]
foreach {step file} $stage_lists {
  set handle [open $file]
  foreach name [split [string trim [read $handle]] \n] {
    if {$name ne "" && ![dict exists $first $name]} {
      dict set first $name $step
    }
  }
  close $handle
}

# EXTRACTED WIRES
# As the ECO stage and the reports read the final database.
read_db $stages/$final.odb
read_constraints
extract_parasitics -for_timing -ext_model_file $rcx_rules
read_constraints
extract_parasitics -for_timing -ext_model_file $rcx_rules

set block [ord::get_db_block]
set hold_pattern {(^|/)hold[0-9]+$}

proc master_of {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  return [get_property [get_cells -of_objects $pin] ref_name]
}

proc port_direction {pin} {
  return [get_property [get_ports [get_full_name $pin]] direction]
}

# CAUSE
# Scan first, then the lanes, then ports, then the register files; the rest
# run from register to register.
proc cause {start end} {
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  set start_master [master_of $start]
  set end_master [master_of $end]
  if {[string match *scan_* $start_name] || [string match *scan_* $end_name]
      || [regexp {/SI$} $end_name]} {
    return scan
  }
  if {$start_master eq "tfu_lane" || $end_master eq "tfu_lane"} {
    return lane
  }
  if {$start_master eq "port"} {
    return input_port
  }
  if {$end_master eq "port"} {
    return output_port
  }
  if {[string match fake* $start_master] || [string match fake* $end_master]} {
    return register_file
  }
  return register
}

set table [open $out_dir/hold_buffers.tsv.new w]
puts $table [join {buffer cell stage cause startpoint endpoint slack_ps delay_ps path_hold_buffers} \t]
set count 0
set unpathed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp $hold_pattern $name]} {
    continue
  }
  incr count
  set stage [expr {[dict exists $first $name] ? [dict get $first $name] : "unknown"}]
  set cell [[$inst getMaster] getName]
  set input [get_pins $name/A]
  set ends [find_timing_paths -path_delay min -through $input -group_path_count 1]
  if {[llength $ends] == 0} {
    incr unpathed
    puts $table [join [list $name $cell $stage unconstrained - - NA NA {}] \t]
    continue
  }
  set end [lindex $ends 0]
  set start_pin [get_property $end startpoint]
  set end_pin [get_property $end endpoint]
  set slack [get_property $end slack]

  # Delay of every hold buffer on the path, input to output
  set arrivals [dict create]
  foreach point [get_property $end points] {
    dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
  }
  set delays {}
  set own NA
  dict for {pin arrival} $arrivals {
    if {[regexp {^(.*)/Y$} $pin -> buffer] && [regexp $hold_pattern $buffer] && [dict exists $arrivals $buffer/A]} {
      set delay [expr {$arrival - [dict get $arrivals $buffer/A]}]
      lappend delays [list $buffer $delay]
      if {$buffer eq $name} {
        set own $delay
      }
    }
  }
  puts $table [join [list $name $cell $stage [cause $start_pin $end_pin] [get_full_name $start_pin] \
    [get_full_name $end_pin] [format %.1f $slack] [expr {$own eq "NA" ? "NA" : [format %.1f $own]}] \
    [join [lmap item $delays {format %s:%.1f {*}$item}] ,]] \t]
}
close $table
file rename -force $out_dir/hold_buffers.tsv.new $out_dir/hold_buffers.tsv
puts "hold_buffers: $count hold buffers on $final, $unpathed on no timed path"
