# TARGETS
set level $::env(LEVEL)
set def_file $::env(DEF)
set max_chain_length [expr {[info exists ::env(MAX_CHAIN_LENGTH)] ? $::env(MAX_CHAIN_LENGTH) : 1600}]
set min_keepout 1.0                                ;# um of cut rows around every macro
switch $level {
  tfu_lane {
    set flow_dir flow/lane
    set top_layer M6
    set chain_count 4
    set utilization 48.0
    set utilization_window 4.0                     ;# the tree and hold repair still add a few points
    set aspect 2.0
    set pin_sides {* bottom}
  }
  ordesa_tfu {
    set flow_dir flow/top
    set top_layer M7
    set chain_count 22
    set max_channel 8.0
    set pin_sides {
      sreq_* left sres_* left clk left rst_n left
      creq* top cret* top
      cfg_* bottom scan_* bottom
    }
  }
  default {
    puts "check_floorplan: unknown level $level"
    exit 1
  }
}

set passed 0
set failed 0
proc verdict {name ok text} {
  if {$ok} {
    incr ::passed
    puts "PASS  $name: $text"
  } else {
    incr ::failed
    puts "FAIL  $name: $text"
  }
}

# LOAD
if {![file exists $def_file]} {
  puts "FAIL  load: $def_file does not exist"
  puts "0 passed, 1 failed"
  exit 1
}
source flow/common/platform.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
if {$level eq "ordesa_tfu"} {
  set lane_lef [expr {[info exists ::env(LANE_LEF)] ? $::env(LANE_LEF) : "build/tfu_lane/views/tfu_lane.lef"}]
  read_lef $lane_lef
}
read_def $def_file

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]

proc um {value} {
  return [expr {$value / $::dbu}]
}

proc box_text {box} {
  format "(%.2f %.2f %.2f %.2f)" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# UTILIZATION AND OUTLINE
if {[info exists utilization]} {
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
      continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set percent [expr {100.0 * $used / $core_area}]
  verdict utilization [expr {abs($percent - $utilization) <= $utilization_window}] \
    [format "%.1f%% of the core (target %.0f%% within %.0f points)" $percent $utilization $utilization_window]
}
if {[info exists aspect]} {
  set ratio [expr {double([$die dx]) / [$die dy]}]
  verdict outline [expr {abs($ratio - $aspect) <= 0.02 * $aspect}] \
    [format "%.2f x %.2f um, aspect %.3f (target %.1f)" [um [$die dx]] [um [$die dy]] $ratio $aspect]
}

# RELEASED OUTLINE AND PINS
# A speed grade takes the released block's place on the die, so its die
# area and every pin (layer, shape, place and orientation) must equal those
# of the released layout named by REFERENCE_DEF.
proc def_pins {file} {
  set channel [open $file]
  set die ""
  set pins [dict create]
  set section 0
  set name ""
  set shapes {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^DIEAREA (.*) ;} $line -> area]} {
      set die $area
    } elseif {[regexp {^PINS [0-9]+ ;} $line]} {
      set section 1
    } elseif {$section && [regexp {^END PINS} $line]} {
      set section 2
      break
    } elseif {$section && [regexp {^\s*- (\S+) } $line -> name]} {
      set shapes {}
      dict set pins $name {}
    } elseif {$section && [regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1]} {
      lappend shapes [list $layer $x0 $y0 $x1 $y1]
    } elseif {$section && [regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> status x y orient]} {
      # Boxes on the die; a pin that is not upright keeps its text.
      foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        if {$orient eq "N"} {
          dict lappend pins $name [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
        } else {
          dict lappend pins $name [list $layer $x0 $y0 $x1 $y1 $x $y $orient]
        }
      }
      set shapes {}
    }
  }
  close $channel
  if {$die eq "" || $section != 2 || ![dict size $pins]} {
    error "$file has no complete DIEAREA and PINS section"
  }
  dict for {name boxes} $pins {
    dict set pins $name [lsort $boxes]
  }
  return [list $die $pins]
}
if {[info exists ::env(REFERENCE_DEF)]} {
  lassign [def_pins $def_file] die_text pins
  lassign [def_pins $::env(REFERENCE_DEF)] reference_die reference_pins
  verdict released_outline [expr {$die_text eq $reference_die}] "die $die_text (released $reference_die)"
  set moved {}
  foreach name [lsort -unique [concat [dict keys $pins] [dict keys $reference_pins]]] {
    set here [expr {[dict exists $pins $name] ? [dict get $pins $name] : "missing"}]
    set there [expr {[dict exists $reference_pins $name] ? [dict get $reference_pins $name] : "missing"}]
    if {$here ne $there} {
      lappend moved "$name: $here (released $there)"
    }
  }
  verdict released_pins [expr {![llength $moved]}] \
    "[dict size $pins] pins, [llength $moved] differ from the released layout[expr {[llength $moved] ? " (first [lindex $moved 0])" : ""}]"
}

# KEEP-OUTS
# Rows are cut around every macro, so no cell can be placed against its edges.
set keepout_ok 1
set keepout_text "[llength $macros] macros, each with at least $min_keepout um clear of rows"
if {![llength $macros]} {
  set keepout_ok 0
  set keepout_text "no macros found"
}
set margin [expr {round($min_keepout * $dbu) - 1}]
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $margin}]
  set y0 [expr {[$box yMin] - $margin}]
  set x1 [expr {[$box xMax] + $margin}]
  set y1 [expr {[$box yMax] + $margin}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x1 && [$row_box xMax] > $x0 && [$row_box yMin] < $y1 && [$row_box yMax] > $y0} {
      set keepout_ok 0
      set keepout_text "row [$row getName] [box_text $row_box] reaches into the keep-out of [$inst getName] [box_text $box]"
      break
    }
  }
}
verdict keepouts $keepout_ok $keepout_text

# MACRO ORIENTATION
# Each macro's signal pins face the centre of the core along the axis on which they lie.
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
foreach inst $macros {
  set box [$inst getBBox]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_box [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
    incr count
  }
  set offset_x [expr {$sum_x / $count - ([$box xMin] + [$box xMax]) / 2.0}]
  set offset_y [expr {$sum_y / $count - ([$box yMin] + [$box yMax]) / 2.0}]
  if {abs($offset_x) / [$box getDX] >= abs($offset_y) / [$box getDY]} {
    set toward [expr {$centre_x - ([$box xMin] + [$box xMax]) / 2.0}]
    set ok [expr {$offset_x * $toward > 0}]
    set side [expr {$offset_x > 0 ? "east" : "west"}]
  } else {
    set toward [expr {$centre_y - ([$box yMin] + [$box yMax]) / 2.0}]
    set ok [expr {$offset_y * $toward > 0}]
    set side [expr {$offset_y > 0 ? "north" : "south"}]
  }
  verdict orientation/[$inst getName] $ok "[[$inst getMaster] getName] [$inst getOrient], pins on its $side side"
}

# CHANNELS
# Lanes abut the die's outer edges, and the gap between the two lanes of a row is a plain channel.
if {[info exists max_channel]} {
  set lanes [lmap inst $macros {expr {[[$inst getMaster] getName] eq "tfu_lane" ? $inst : [continue]}}]
  set channel_ok [expr {[llength $lanes] == 4}]
  set channel_text "[llength $lanes] lanes"
  foreach inst $lanes {
    set box [$inst getBBox]
    if {[$box xMin] != [$die xMin] && [$box xMax] != [$die xMax]} {
      set channel_ok 0
      set channel_text "[$inst getName] [box_text $box] touches neither side of the die"
    }
    if {[$box yMin] != [$die yMin] && [$box yMax] != [$die yMax]} {
      set channel_ok 0
      set channel_text "[$inst getName] [box_text $box] touches neither the top nor the bottom of the die"
    }
    foreach other $lanes {
      set other_box [$other getBBox]
      if {$other eq $inst || [$other_box yMin] != [$box yMin] || [$other_box xMin] <= [$box xMin]} {
        continue
      }
      set gap [um [expr {[$other_box xMin] - [$box xMax]}]]
      append channel_text [format ", %.2f um between %s and %s" $gap [$inst getName] [$other getName]]
      if {$gap > $max_channel} {
        set channel_ok 0
      }
    }
  }
  verdict channels $channel_ok $channel_text
}

# PIN SIDES AND LAYERS
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad}
set highest [lsearch $layer_order $top_layer]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set wanted ""
  foreach {pattern side} $pin_sides {
    if {[string match $pattern $name]} {
      set wanted $side
      break
    }
  }
  set pin_box [$bterm getBBox]
  set distances [list \
    left [expr {[$pin_box xMin] - [$die xMin]}] right [expr {[$die xMax] - [$pin_box xMax]}] \
    bottom [expr {[$pin_box yMin] - [$die yMin]}] top [expr {[$die yMax] - [$pin_box yMax]}]]
  set side [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
  set layers {}
  foreach pin [$bterm getBPins] {
    foreach pin_shape [$pin getBoxes] {
      lappend layers [[$pin_shape getTechLayer] getName]
    }
  }
  set layers [lsort -unique $layers]
  set too_high [lmap layer $layers {expr {[lsearch $layer_order $layer] > $highest ? $layer : [continue]}}]
  if {$side ne $wanted || [llength $too_high] || ![llength $layers]} {
    verdict pin/$name 0 "on the $side edge (wanted $wanted) on [join $layers {, }] (at most $top_layer)"
  } else {
    incr pins_ok
  }
}
if {[info exists pins_ok]} {
  verdict pins 1 "$pins_ok signal pins on their edge at or below $top_layer"
}

# Texel 0 data enters in the lane's west half and texel 1 data in its east half.
if {$level eq "tfu_lane"} {
  set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
  set misplaced {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^ret_data\[(\d+)\]$} [$bterm getName] -> bit]} {
      continue
    }
    set pin_box [$bterm getBBox]
    set west [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 < $middle}]
    if {$west != ($bit < 64)} {
      lappend misplaced [$bterm getName]
    }
  }
  verdict data_halves [expr {![llength $misplaced]}] \
    "[llength $misplaced] return data pins in the wrong half[expr {[llength $misplaced] ? " (first [lindex $misplaced 0])" : ""}]"
}

# ROUTING LAYERS
# The flow's stage scripts must keep signals at or below the level's top layer.
set settings {}
foreach script [glob -nocomplain $flow_dir/*.tcl] {
  set file [open $script]
  set text [read $file]
  close $file
  foreach {match low high} [regexp -all -inline {set_routing_layers[^\n]*-signal\s+(M\d)-(M\d)} $text] {
    lappend settings [file tail $script] $high
  }
}
set routing_ok [expr {[llength $settings] > 0}]
foreach {script high} $settings {
  if {[lsearch $layer_order $high] > $highest} {
    set routing_ok 0
  }
}
verdict routing_layers $routing_ok "signal layers up to: [expr {[llength $settings] ? $settings : {no setting found}}] (at most $top_layer)"

# SCAN CHAINS
# A chain is followed from its scan_in port through buffers and inverters,
# each scan flop's SI, the flop's output, and a lane's own chain, to a scan_out port.
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc chain_loads {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found port [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        lappend found flop $inst
      } elseif {$master eq "tfu_lane" && [string match scan_in* $pin]} {
        lappend found lane $iterm
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        lappend nets [output_net $inst]
      }
    }
  }
  return $found
}

proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set chains 0
set on_chain {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^scan_in\[(\d+)\]$} $name -> index]} {
    continue
  }
  incr chains
  set flops {}
  set clocks {}
  set net [$bterm getNet]
  set end ""
  set problem ""
  while {$end eq "" && $problem eq ""} {
    set loads [chain_loads $net]
    if {[llength $loads] != 2} {
      set problem [expr {[llength $loads] ? "forks to [join [lmap {kind object} $loads {expr {$kind eq "port" ? $object : [$object getName]}}] {, }]" : "ends in no scan input or port"}]
      break
    }
    lassign $loads kind object
    switch $kind {
      port {
        set end $object
      }
      flop {
        if {[dict exists $on_chain [$object getName]]} {
          set problem "reaches [$object getName] a second time"
          break
        }
        dict set on_chain [$object getName] 1
        lappend flops $object
        set clocks [lsort -unique [concat $clocks [list [clock_root $object]]]]
        set net [output_net $object]
      }
      lane {
        set lane [$object getInst]
        set out_pin [string map {scan_in scan_out} [[$object getMTerm] getName]]
        set net [[$lane findITerm $out_pin] getNet]
      }
    }
  }
  set length [llength $flops]
  set last [expr {$length ? [[lindex $flops end] getName] : "none"}]
  if {$problem eq "" && $end ne "scan_out\[$index\]"} {
    set problem "ends at $end"
  }
  if {$problem eq "" && $length > $max_chain_length} {
    set problem "holds $length flops"
  }
  if {$problem eq "" && [llength $clocks] > 1} {
    set problem "mixes the clocks [join $clocks {, }]"
  }
  # The tfu_sync register that samples the foreign level is named meta.
  if {$problem eq "" && [string match *meta* $last]} {
    set problem "ends on the synchronizer stage $last"
  }
  if {$problem eq ""} {
    verdict chain/$name 1 "$length flops on [expr {[llength $clocks] ? $clocks : {no clock}}] to $end"
  } else {
    verdict chain/$name 0 "$problem after $length flops"
  }
}
verdict chain_count [expr {$chains == $chain_count}] "$chains scan_in ports (target $chain_count)"

# Spare flip-flops hold no state and join a chain only when a change uses
# them, so they are counted apart.
set loose {}
set spare_count 0
set spare_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} {
    incr spare_count
    if {[regexp {^(DFF|SDF)} $master]} {
      incr spare_flops
    }
  } elseif {[regexp {^(DFF|SDF)} $master] && ![dict exists $on_chain [$inst getName]]} {
    lappend loose [$inst getName]
  }
}
verdict full_scan [expr {![llength $loose]}] \
  "[dict size $on_chain] flops on chains, [llength $loose] off them[expr {[llength $loose] ? " (first [lindex $loose 0])" : ""}], $spare_count spare cells left out ($spare_flops flip-flops)"

puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
