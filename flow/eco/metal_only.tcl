source flow/common/corners.tcl
source flow/common/reports.tcl
set ::clock_tree_built 1
set eco $build/eco
file mkdir $eco
set step $::env(ECO_STEP)

proc write_lines {path lines} {
  set handle [open $path w]
  foreach line $lines {
    puts $handle $line
  }
  close $handle
}

# A pin as JSON: cell, pin, its metal layers and its bounding box.
proc json_name {name} {
  return [string map {\\ \\\\ \" \\\"} $name]
}

proc box_of {iterm} {
  set box [$iterm getBBox]
  set layers {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        lappend layers [$layer getName]
      }
    }
  }
  return [format {["%s", "%s", "%s", %d, %d, %d, %d]} [json_name [[$iterm getInst] getName]] [[$iterm getMTerm] getName] \
    [join [lsort -unique $layers] +] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc port_box_of {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [format {["PIN", "%s", "%s", %d, %d, %d, %d]} [json_name [$bterm getName]] [[$box getTechLayer] getName] \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc centre_of {iterm} {
  set box [$iterm getBBox]
  return [format {[%d, %d]} [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# NETLIST OF THE BASE
if {$step eq "netlist"} {
  read_db $::env(BASE_DB)
  write_verilog -remove_cells $fill_cells $eco/base.v
  exit
}

# ARRIVALS
# The spare synthesis is timed by the base's own slow-corner arrival at
# each net that the new logic reads and the required time at each net that
# it replaces, both from the clock edge of a virtual clock.
if {$step eq "arrivals"} {
  read_db $::env(BASE_DB)
  read_constraints
  extract_parasitics -for_timing -ext_model_file $rcx_rules
  source $eco/ports.tcl
  proc pin_of {name} {
    return [get_pins [string map {[ \\[ ] \\]} $name]]
  }
  set period [get_property [get_clocks clk] period]
  set lines [list "create_clock -name eco -period $period"]
  dict for {port name} $eco_port_inputs {
    set arrival [get_property [pin_of $name] arrival_max]
    lappend lines [format {set_input_delay -clock eco %.1f [get_ports %s]} $arrival $port]
  }
  dict for {port names} $eco_port_outputs {
    set required ""
    foreach name $names {
      set time [get_property [pin_of $name] required_max]
      if {$required eq "" || $time < $required} {
        set required $time
      }
    }
    lappend lines [format {set_output_delay -clock eco %.1f [get_ports %s]} [expr {$period - $required}] $port]
  }
  write_lines $eco/patches.sdc $lines
  exit
}

# SCRATCH ROUTE
# A session read from the DEF, in which every net but the changed ones of
# this pass is special wiring, so only those are routed and the session
# keeps nothing but their wires. Nets without wire from V4 up are routed on
# M2 to M4 with pin access from M1. Nets with such wire keep the level's
# layers, since a net with wire above the top layer is routed anew, and are
# asked to keep their new wire on M2 to M4; the comparison after the splice
# proves that they did.
if {$step eq "route"} {
  set pass $::env(ROUTE_PASS)
  read_def $eco/held_$pass.def
  set changed {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      lappend changed [$net getName]
    }
  }
  if {[llength $changed] > 0} {
    if {$pass eq "low"} {
      set_routing_layers -signal M2-M4 -clock M2-M4
    } else {
      set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)
    }
    set_net_routing -layers M2-M4 $changed
    global_route -critical_nets_percentage 0 -congestion_report_file $build/reports/6_eco_congestion_$pass.rpt
    detailed_route -output_drc $build/reports/6_eco_route_drc_$pass.rpt -droute_end_iter 64 -no_timing -verbose 1
  } else {
    write_lines $build/reports/6_eco_route_drc_$pass.rpt {}
  }
  write_def $eco/routed_$pass.def
  exit
}

set db [ord::get_db]
set tech [$db getTech]

# EDIT
if {$step eq "edit"} {
  read_db $::env(BASE_DB)
  set block [ord::get_db_block]

  proc net_of {instance pin} {
    set inst [$::block findInst $instance]
    if {$inst eq "NULL"} {
      error "eco: cell $instance is not in the database"
    }
    set net [[$inst findITerm $pin] getNet]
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

  source $eco/gates.tcl

  # Existing nets of the input ports, and the loads of the replaced nets
  # with the port that takes them over.
  set port_nets [dict create]
  dict for {port term} $eco_inputs {
    dict set port_nets $port [net_of {*}$term]
  }
  set moves {}
  dict for {patch replaced} $eco_replace {
    foreach entry $replaced {
      lassign $entry driver pin inverted
      set port [expr {$inverted ? "${patch}_y_n" : "${patch}_y"}]
      if {[lsearch -exact $eco_outputs $port] < 0} {
        error "eco: $driver/$pin needs $port, which the spare synthesis lacks"
      }
      lappend moves [list $driver $pin $port]
    }
  }

  # SPARES AND PINS
  # Free spares are those whose output drives nothing and whose inputs all
  # sit on their cluster's tie nets.
  set blocked {}
  if {[file exists $eco/blocked.txt]} {
    set blocked [split [string trim [read [open $eco/blocked.txt]]] "\n"]
  }
  set spare_lines {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || [[$inst getMaster] isSequential] || $name in $blocked} {
      continue
    }
    set free 1
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {$net ne "NULL"} {
          set free 0
        }
      } elseif {$net eq "NULL" || ![regexp {^spare_c\d+_(lo|hi)$} [$net getName]]} {
        set free 0
      }
      lappend pins "\"[[$iterm getMTerm] getName]\": [centre_of $iterm]"
    }
    if {$free && [llength $pins] > 1} {
      lassign [$inst getLocation] x y
      lappend spare_lines "  {\"name\": \"$name\", \"master\": \"[[$inst getMaster] getName]\", \"x\": $x, \"y\": $y, \"pins\": {[join $pins {, }]}}"
    }
  }
  set port_lines {}
  dict for {port net} $port_nets {
    set points {}
    foreach iterm [$net getITerms] {
      lappend points [centre_of $iterm]
    }
    lappend port_lines "  \"$port\": \[[join $points {, }]\]"
  }
  set load_points [dict create]
  foreach move $moves {
    lassign $move driver pin port
    foreach iterm [loads_of [net_of $driver $pin]] {
      dict lappend load_points $port [centre_of $iterm]
    }
  }
  dict for {port points} $load_points {
    lappend port_lines "  \"$port\": \[[join $points {, }]\]"
  }
  write_lines $eco/layout.json [list "\{\"spares\": \[" [join $spare_lines ",\n"] "\], \"ports\": \{" [join $port_lines ",\n"] "\}\}"]
  puts "eco: [llength $spare_lines] free spares, [llength $blocked] barred after an earlier route"

  # ASSIGNMENT
  set timing {}
  if {$::env(SPARE_TIMING)} {
    set timing [list --constraints $eco/patches.sdc]
  }
  exec python3 flow/eco/spare_assign.py --gates $eco/gates.json --layout $eco/layout.json \
    --buffer-over $::env(SPARE_BUFFER_OVER) {*}$timing \
    --out $eco/assignment.json --report $build/reports/6_eco_spares.rpt >@ stdout 2>@ stderr
  source $eco/assignment.tcl

  # Every net whose pins change, with the pins that leave it.
  set changed [dict create]
  set leaving [dict create]
  # The tie nets are dont_touch like their spares, and are held again once
  # their pins have changed.
  set held_nets {}
  proc free_net {net} {
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend ::held_nets [$net getName]
    }
  }
  proc leave {iterm} {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      free_net $net
      dict set ::changed [$net getName] 1
      dict lappend ::leaving [$net getName] [box_of $iterm]
      $iterm disconnect
    }
  }
  proc join_net {iterm net} {
    free_net $net
    dict set ::changed [$net getName] 1
    $iterm connect $net
  }

  # OLD FUNCTION
  # The first replaced net of each polarity keeps its wire to the loads and
  # takes the spare's output as its driver; the old driver stays in place
  # with its output open. Loads of any further net of that polarity move
  # over, and its driver is opened too.
  set new_nets [dict create]
  set opened {}
  foreach move $moves {
    lassign $move driver pin port
    set old_net [net_of $driver $pin]
    if {[llength [$old_net getBTerms]] > 0} {
      error "eco: $driver/$pin drives a port"
    }
    if {[lsearch -exact [dict values $port_nets] $old_net] >= 0} {
      error "eco: the new logic reads the replaced net [$old_net getName]"
    }
    if {![dict exists $new_nets $port]} {
      leave [[$block findInst $driver] findITerm $pin]
      dict set changed [$old_net getName] 1
      dict set new_nets $port $old_net
    } else {
      foreach iterm [loads_of $old_net] {
        leave $iterm
        join_net $iterm [dict get $new_nets $port]
      }
      leave [[$block findInst $driver] findITerm $pin]
    }
    lappend opened "$driver/$pin"
  }

  # REWIRING
  # A used spare leaves its tie nets and joins the functional nets; its
  # output drives the new net.
  proc new_net {name} {
    if {![dict exists $::new_nets $name]} {
      set net [odb::dbNet_create $::block eco_[string trim $name _]]
      if {$net eq "NULL"} {
        error "eco: net eco_[string trim $name _] exists already"
      }
      dict set ::new_nets $name $net
    }
    return [dict get $::new_nets $name]
  }
  set used {}
  foreach entry $eco_assignment {
    lassign $entry spare pins
    set inst [$block findInst $spare]
    lappend used $inst
    $inst setDoNotTouch 0
    dict for {pin name} $pins {
      set net [expr {[dict exists $port_nets $name] ? [dict get $port_nets $name] : [new_net $name]}]
      set iterm [$inst findITerm $pin]
      leave $iterm
      join_net $iterm $net
    }
  }

  foreach inst $used {
    $inst setDoNotTouch 1
  }
  foreach name [lsort -unique $held_nets] {
    [$block findNet $name] setDoNotTouch 1
  }

  set kept [dict create]
  set removed {}
  foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      lappend removed $name
      odb::dbNet_destroy $net
    } else {
      set boxes {}
      foreach iterm [$net getITerms] {
        lappend boxes [box_of $iterm]
      }
      foreach bterm [$net getBTerms] {
        lappend boxes [port_box_of $bterm]
      }
      dict set kept $name $boxes
    }
  }
  set pin_lines {}
  dict for {name boxes} $kept {
    set gone [expr {[dict exists $leaving $name] ? [dict get $leaving $name] : {}}]
    lappend pin_lines "  \"[json_name $name]\": {\"kept\": \[[join $boxes {, }]\], \"removed\": \[[join $gone {, }]\]}"
  }
  write_lines $eco/pins.json [list "\{" [join $pin_lines ",\n"] "\}"]
  write_lines $eco/changed.txt [dict keys $kept]
  write_lines $eco/changed_all.txt [dict keys $changed]
  puts "eco: [llength $used] spares used, [dict size $changed] nets changed, [llength $removed] nets left without pins, outputs opened: $opened"

  write_verilog -remove_cells $fill_cells $eco/patched.v
  write_db $eco/edit.odb
  write_def $eco/edit.def
  exit
}

# FINISH
# The changed nets take the spliced wiring in the edited database, which is
# then checked and timed.
read_db $eco/edit.odb
set block [ord::get_db_block]
source $eco/wires.tcl

proc encode_wire {net items} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {[llength $items] == 0} {
    return
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::new_dbWireEncoder]
  $encoder begin $wire
  set rule [$net getNonDefaultRule]
  foreach item $items {
    switch [lindex $item 0] {
      via {
        lassign $item kind name layer x y
        $encoder newPath [$::tech findLayer $layer] ROUTED
        $encoder addPoint $x $y
        set via [$::tech findVia $name]
        if {$via ne "NULL"} {
          $encoder addTechVia $via
        } else {
          $encoder addVia [$::block findVia $name]
        }
      }
      seg {
        lassign $item kind layer x1 y1 x2 y2 ext1 ext2
        set layer [$::tech findLayer $layer]
        if {$rule ne "NULL"} {
          $encoder newPath $layer ROUTED [$rule getLayerRule $layer]
        } else {
          $encoder newPath $layer ROUTED
        }
        if {$ext1 eq "-"} {
          $encoder addPoint $x1 $y1
        } else {
          $encoder addPoint $x1 $y1 $ext1
        }
        if {$ext2 eq "-"} {
          $encoder addPoint $x2 $y2
        } else {
          $encoder addPoint $x2 $y2 $ext2
        }
      }
      rect {
        lassign $item kind layer x1 y1 x2 y2
        $encoder newPath [$::tech findLayer $layer] ROUTED
        $encoder addPoint $x1 $y1
        $encoder addRect 0 0 [expr {$x2 - $x1}] [expr {$y2 - $y1}]
      }
    }
  }
  $encoder end
  odb::delete_dbWireEncoder $encoder
}

dict for {name items} $eco_wires {
  encode_wire [$block findNet $name] $items
}

# CHECKS
# Open ends are counted apart: a stub cut short below V4 leaves one.
check_wiring -verbose
detailed_route -check_only -output_drc $build/reports/6_eco_drc.rpt
set drc [read [open $build/reports/6_eco_drc.rpt]]
set open_ends [regexp -all {violation type: DeadEnd} $drc]
set violations [expr {[regexp -all {violation type} $drc] - $open_ends}]
puts "eco: $violations violations and $open_ends open wire ends after the splice"
save_stage 6_final
if {$violations > 0} {
  error "eco: the spliced wiring has $violations violations"
}

# TIMING AFTER THE EDIT
# Extraction at every corner; the only cure for a new gate that misses is
# another spare buffer or inverter pair.
read_constraints
extract_parasitics -for_timing -ext_model_file $rcx_rules
report_stage_summary $build/reports/6_final_summary.rpt
puts [read [open $build/reports/6_final_summary.rpt]]
source $eco/assignment.tcl
set spare_outputs {}
foreach entry $eco_assignment {
  lappend spare_outputs [lindex $entry 0]/Y
}
set report [open $build/reports/6_eco_timing.rpt w]
foreach {corner delay} {slow max fast max slow min fast min} {
  set worst ""
  foreach pin $spare_outputs {
    set path [find_timing_paths -path_delay $delay -through [get_pins $pin] -scenes $corner]
    if {[llength $path] == 0} {
      continue
    }
    set slack [get_property [lindex $path 0] slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack $pin]
    }
  }
  puts $report [format "%-5s %-5s worst slack through the new gates %s" $corner [expr {$delay eq "max" ? "setup" : "hold"}] $worst]
}
close $report
puts [read [open $build/reports/6_eco_timing.rpt]]
report_checks -path_delay max -through [get_pins $spare_outputs] -scenes slow -format full -digits 1
report_checks -path_delay min -through [get_pins $spare_outputs] -scenes fast -format full -digits 1
