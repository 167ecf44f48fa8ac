source flow/common/corners.tcl
set ::clock_tree_built 1

set layout $::env(LAYOUT)
set out_dir $::env(OUT_DIR)
if {![file exists $layout]} {
  error "no layout $layout"
}
file mkdir $out_dir

# The screen reads the Liberty files of the timer
set handle [open $out_dir/liberty.txt w]
foreach corner $corners {
  puts $handle [join $libs($corner) \n]
  if {[info exists ::env(BLOCK_LIBS_[string toupper $corner])]} {
    puts $handle [join $::env(BLOCK_LIBS_[string toupper $corner]) \n]
  }
}
close $handle
if {[file extension $layout] eq ".def"} {
  read_def $layout
} else {
  read_db $layout
  write_def $out_dir/layout.def
}
read_constraints

# A screen takes every net as switching, so the constants of the mode (the
# scan enable in function mode) are lifted to give their trees slews.
foreach port [all_inputs] {
  unset_case_analysis $port
}

# COUPLED EXTRACTION
# Couplings under the threshold are folded into ground capacitance, as the
# extraction for timing does with all of them.
set start [clock seconds]
extract_parasitics -ext_model_file $rcx_rules -cc_model $::env(COUPLING_TRACKS) \
  -coupling_threshold $::env(COUPLING_THRESHOLD) {*}$::env(COUPLING_EXTRACT_ARGS)
write_spef $out_dir/coupled.spef
puts "coupling: extraction and SPEF in [expr {[clock seconds] - $start}] s"

# TIMING ON THE SAME WIRES
# The timer reads each coupling as capacitance to ground.
set start [clock seconds]
read_spef $out_dir/coupled.spef
report_checks -path_delay max -format end -group_path_count 1
puts "coupling: timing in [expr {[clock seconds] - $start}] s"

# DRIVERS AND SLEWS
# One line for each signal net: its driver, the driver's master (or port or
# none), and the driver's rising and falling slews at this corner in ps.
set block [ord::get_db_block]
set out [open $out_dir/drivers.tsv.new w]
puts $out "net\tdriver\tmaster\tslew_rise_ps\tslew_fall_ps"

# SWITCHING WINDOWS
# One line for each signal net: the kind of its driver's arrivals and the
# earliest and latest arrival at the driver in ps from the window clock's
# edge, at this corner. Only a net whose arrivals all come from the window
# clock, outside its clock network, gets a window ("sync"); ports ("port"),
# clock nets ("clock"), nets with arrivals of another clock or of several
# ("async") and nets without an arrival ("none") may switch at any time.
set window_clock [get_clocks $::env(WINDOW_CLOCK)]
if {[llength $window_clock] != 1} {
  error "no clock $::env(WINDOW_CLOCK) for the switching windows"
}
set windows [open $out_dir/windows.tsv.new w]
puts $windows "# window_clock [get_name $window_clock] period_ps [get_property $window_clock period]"
puts $windows "net\tkind\tarrival_min_ps\tarrival_max_ps"
set count 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set driver none
  set master none
  set pin ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      set driver [$bterm getName]
      set master port
      set pin [get_ports $driver]
      break
    }
  }
  if {$pin eq ""} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set master [[[$iterm getInst] getMaster] getName]
        set pin [get_pins $driver]
        break
      }
    }
  }
  set rise NA
  set fall NA
  set kind none
  set early NA
  set late NA
  if {$pin ne ""} {
    set rise [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    if {$master eq "port"} {
      set kind port
    } elseif {[llength [get_property $pin clocks]] > 0} {
      set kind clock
    } else {
      set domains [get_property $pin clock_domains]
      if {[llength $domains] == 1 && [get_name [lindex $domains 0]] eq [get_name $window_clock]} {
        set kind sync
        set early [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
        set late [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
      } elseif {[llength $domains] > 0} {
        set kind async
      }
    }
  }
  puts $out [join [list [$net getName] $driver $master $rise $fall] \t]
  puts $windows [join [list [$net getName] $kind $early $late] \t]
  incr count
}
close $out
close $windows
file rename -force $out_dir/drivers.tsv.new $out_dir/drivers.tsv
file rename -force $out_dir/windows.tsv.new $out_dir/windows.tsv
puts "coupling: $count nets in $out_dir/drivers.tsv"
