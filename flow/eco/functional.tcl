source flow/common/corners.tcl
source flow/common/reports.tcl
set ::clock_tree_built 1
read_db $::env(BASE_DB)
read_constraints
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)
set_dont_use $dont_use_cells

set db [ord::get_db]
set block [ord::get_db_block]

# PATCH
# The nets to replace are found by function in the database's own netlist,
# and the patched netlist is compared with the patched RTL's synthesis
# before anything changes.
write_verilog -remove_cells $fill_cells $build/base.v
set block_libs [expr {[info exists ::env(BLOCK_LIBS_TYPICAL)] ? $::env(BLOCK_LIBS_TYPICAL) : ""}]
exec python3 flow/eco/patch_points.py --synth $::env(BASE_SYNTH) --netlist $build/base.v \
  --reference $::env(ECO_SYNTH) --top $design --eco $::env(ECO) --out $build/patch.tcl \
  --liberty {*}$block_libs >@ stdout 2>@ stderr
source $build/patch.tcl

# The router works incrementally from the saved guides, so it is opened
# before the first edit.
global_route -start_incremental

# NETS BEFORE THE EDIT
proc net_of {instance pin} {
  set inst [$::block findInst $instance]
  if {$inst eq "NULL"} {
    error "eco: cell $instance is not in the database"
  }
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "eco: $instance/$pin is not connected"
  }
  return $net
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# The wires of a net are taken out before its pins change, and the router
# connects it afresh.
set touched [dict create]
proc touch {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  dict set ::touched [$net getName] $net
}
set added {}
set removed {}

# NEW GATES
# Each gate's inputs are the nets that existing cells read, and each patch
# ends in one new gate, whose output replaces the nets of the old function.
dict for {name patch} $eco_patches {
  set outputs [dict create]
  foreach gate [dict get $patch gates] {
    lassign $gate gate_name master_name output_pin pins
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master eco_$gate_name]
    set net [odb::dbNet_create $block eco_${gate_name}_y]
    [$inst findITerm $output_pin] connect $net
    dict set outputs $gate_name $net
    touch $net
    lappend added $inst
    foreach {pin source} $pins {
      if {[lindex $source 0] eq "new"} {
        set input [dict get $outputs [lindex $source 1]]
      } else {
        set input [net_of {*}[lrange $source 1 2]]
      }
      touch $input
      [$inst findITerm $pin] connect $input
    }
  }
  set new_net [dict get $outputs [lindex [dict get $patch output] 1]]

  # OLD FUNCTION
  # The loads of each old net move to the new output, or to its inverse
  # where the old net held the complement.
  set inverse ""
  foreach replaced [dict get $patch replace] {
    lassign $replaced driver pin inverted
    set old_net [net_of $driver $pin]
    touch $old_net
    set target $new_net
    if {$inverted} {
      if {$inverse eq ""} {
        set inst [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_R] eco_${name}_inverse]
        set inverse [odb::dbNet_create $block eco_${name}_inverse_y]
        [$inst findITerm A] connect $new_net
        [$inst findITerm Y] connect $inverse
        lappend added $inst
        touch $inverse
      }
      set target $inverse
    }
    foreach iterm [loads_of $old_net] {
      $iterm disconnect
      $iterm connect $target
    }
    if {[llength [$old_net getBTerms]] > 0} {
      error "eco: $driver/$pin drives a port"
    }
  }
}

# DEAD LOGIC
# Cells left without loads are removed, back through their inputs, combinational
# cells only.
proc dead {inst} {
  if {[$inst getMaster] eq "NULL" || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net ne "NULL" && ([llength [loads_of $net]] > 0 || [llength [$net getBTerms]] > 0)} {
        return 0
      }
    }
  }
  return 1
}

set candidates {}
dict for {name patch} $eco_patches {
  foreach replaced [dict get $patch replace] {
    lappend candidates [$block findInst [lindex $replaced 0]]
  }
}
while {[llength $candidates] > 0} {
  set inst [lindex $candidates 0]
  set candidates [lrange $candidates 1 end]
  if {$inst eq "NULL" || [lsearch -exact $removed [$inst getName]] >= 0 || ![dead $inst]} {
    continue
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend inputs $net
      touch $net
    }
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
  foreach net $inputs {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend candidates [$iterm getInst]
      }
    }
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    odb::dbNet_destroy $net
  }
}
puts "eco: [llength $added] cells added, [llength $removed] removed: [lsort $removed]"

# PLACEMENT
# Each new cell takes the place of the nearest filler or decap cell that is
# at least as wide, near the mean of the pins that it joins, so no other
# cell moves. The rest of that gap is filled again.
proc pin_centre {inst} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} {
        continue
      }
      lassign [$other_inst getLocation] other_x other_y
      incr x $other_x
      incr y $other_y
      incr count
    }
  }
  if {$count == 0} {
    error "eco: [$inst getName] joins no placed cell"
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

set spaces {}
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    lappend spaces $inst
  }
}
set replaced_fill {}
foreach inst $added {
  lassign [pin_centre $inst] x y
  set width [[$inst getMaster] getWidth]
  set best ""
  set best_distance 0
  foreach space $spaces {
    if {[[$space getMaster] getWidth] < $width} {
      continue
    }
    lassign [$space getLocation] space_x space_y
    set distance [expr {abs($space_x - $x) + abs($space_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $space
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no room for [$inst getName]"
  }
  set spaces [lsearch -all -inline -not -exact $spaces $best]
  $inst setOrient [$best getOrient]
  $inst setLocation {*}[$best getLocation]
  $inst setPlacementStatus PLACED
  lappend replaced_fill [$best getName]
  odb::dbInst_destroy $best
  puts "eco: [$inst getName] placed at [$inst getLocation], [expr {$best_distance / 1000.0}] um from its pins"
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# ROUTING
puts "eco: [dict size $touched] nets rerouted, [llength $replaced_fill] filler or decap cells replaced"
global_route -end_incremental
detailed_route -output_drc $build/reports/6_eco_drc.rpt -droute_end_iter 64 -verbose 1
save_stage 6_final

# TIMING AFTER THE EDIT
extract_parasitics -for_timing -ext_model_file $rcx_rules
read_constraints
extract_parasitics -for_timing -ext_model_file $rcx_rules
report_stage_summary $build/reports/6_final_summary.rpt
puts [read [open $build/reports/6_final_summary.rpt]]
report_checks -path_delay max -through [get_pins eco_*/Y] -scenes slow -format full -digits 1
report_checks -path_delay min -through [get_pins eco_*/Y] -scenes fast -format full -digits 1
