# SPARE CELLS AND MACRO CLOCK GATES
# Procedures for the place stage of the low-power revision. Every spare is
# named spare_*, is locked in place, holds its inputs on its cluster's tie cells
# and drives nothing.
set spare_kinds {
  inv_0 INVx2_ASAP7_75t_R lo
  inv_1 INVx2_ASAP7_75t_R lo
  buf_0 BUFx4_ASAP7_75t_R lo
  buf_1 BUFx4_ASAP7_75t_R lo
  nand2_0 NAND2xp5_ASAP7_75t_R hi
  nand2_1 NAND2xp5_ASAP7_75t_R hi
  nor2_0 NOR2xp33_ASAP7_75t_R lo
  nor2_1 NOR2xp33_ASAP7_75t_R lo
  aoi22 AOI22xp5_ASAP7_75t_R hi
  oai22 OAI22xp5_ASAP7_75t_R hi
  xor2 XOR2xp5_ASAP7_75t_R lo
  ao21 AO21x1_ASAP7_75t_R lo
}
set spare_flop SDFHx1_ASAP7_75t_R
set spare_ties {tielo TIELOx1_ASAP7_75t_R lo tiehi TIEHIx1_ASAP7_75t_R hi}

# FREE SITES
# Rows are searched outward from a target for a free run of sites. Macros
# with a margin, fixed cells and placement blockages are taken; cells of
# the global placement are not, since the placer moves them afterwards.
proc spare_taken {block margin} {
  set taken {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      lappend taken [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    } elseif {[$inst isFixed]} {
      lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $taken
}

# Place of a run of width dbu nearest to (x, y): {x row_y orient} or "".
proc free_run {block taken x y width} {
  set best ""
  set best_distance 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_y [$box yMin]
    set dy [expr {abs($row_y + [$box dy] / 2 - $y)}]
    if {$best ne "" && $dy >= $best_distance} {
      continue
    }
    set site [[$row getSite] getWidth]
    set intervals {}
    foreach rect $taken {
      lassign $rect x0 y0 x1 y1
      if {$y1 > $row_y && $y0 < [$box yMax]} {
        lappend intervals [list $x0 $x1]
      }
    }
    set intervals [lsort -integer -index 0 $intervals]
    set start [$box xMin]
    foreach interval [concat $intervals [list [list [$box xMax] [$box xMax]]]] {
      lassign $interval x0 x1
      set free_end [expr {min($x0, [$box xMax])}]
      if {$free_end - $start >= $width} {
        set candidate [expr {min(max($x - $width / 2, $start), $free_end - $width)}]
        set candidate [expr {[$box xMin] + (($candidate - [$box xMin] + $site - 1) / $site) * $site}]
        if {$candidate + $width <= $free_end} {
          set distance [expr {abs($candidate + $width / 2 - $x) + $dy}]
          if {$best eq "" || $distance < $best_distance} {
            set best [list $candidate $row_y [$row getOrient]]
            set best_distance $distance
          }
        }
      }
      set start [expr {max($start, $x1)}]
    }
  }
  return $best
}

proc cell_orient {row_orient} {
  return [expr {$row_orient eq "MX" ? "MX" : "R0"}]
}

# MACRO CLOCK GATES
# Each clock gate that drives a macro clock pin gets a fixed place beside
# that pin before placement, so the gated clock runs a few microns at most.
proc fix_macro_clock_gates {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set taken [spare_taken $block [expr {$dbu / 2}]]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set pin ""
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set pin $iterm
      }
    }
    if {$pin eq ""} {
      continue
    }
    set macro [[$pin getInst] getBBox]
    lassign [$pin getAvgXY] found pin_x pin_y
    set width [[$inst getMaster] getWidth]
    if {abs($pin_x - [$macro xMin]) < abs($pin_x - [$macro xMax])} {
      set target_x [expr {[$macro xMin] - $dbu - $width / 2}]
    } else {
      set target_x [expr {[$macro xMax] + $dbu + $width / 2}]
    }
    set place [free_run $block $taken $target_x $pin_y $width]
    if {$place eq ""} {
      error "no free site for the clock gate [$inst getName]"
    }
    lassign $place x y orient
    $inst setOrient [cell_orient $orient]
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    puts [format "macro clock gate %s at (%.3f, %.3f), %.2f um from %s/%s" [$inst getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
      [expr {(abs([$box xCenter] - $pin_x) + abs([$box yCenter] - $pin_y)) / double($dbu)}] \
      [[$pin getInst] getName] [[$pin getMTerm] getName]]
    incr count
  }
  puts "macro clock gates fixed: $count"
}

# SPARE CLUSTERS
# Targets are the nodes of a grid over the rows and the anchors given, each
# a list {x y} in microns. A node over a macro takes the nearest free run,
# which serves the cells along the macro's edge. Each cluster goes on one
# row, with a free site between its cells for pin access.
proc place_spares {columns rows anchors csv} {
  global spare_kinds spare_flop spare_ties
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set taken [spare_taken $block [expr {2 * $dbu}]]
  set height [[$db findMaster $spare_flop] getHeight]

  # GRID OVER THE ROWS
  set first [[lindex [$block getRows] 0] getBBox]
  lassign [list [$first xMin] [$first yMin] [$first xMax] [$first yMax]] x0 y0 x1 y1
  foreach row [$block getRows] {
    set box [$row getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  set targets {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}]
      set y [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / $rows}]
      lappend targets [list [expr {int($x)}] [expr {int($y)}] grid]
    }
  }
  foreach anchor $anchors {
    lassign $anchor x y
    lappend targets [list [expr {int($x * $dbu)}] [expr {int($y * $dbu)}] anchor]
  }

  set out [open $csv w]
  puts $out "name,master,x_um,y_um,orient,cluster,kind"
  set site 54
  set index 0
  foreach target $targets {
    lassign $target x y kind
    set cluster [format c%02d $index]
    set cells {}
    foreach {suffix master tie} $spare_ties {
      lappend cells $suffix $master $tie
    }
    foreach {suffix master tie} $spare_kinds {
      lappend cells $suffix $master $tie
    }
    if {$index % 4 == 0} {
      lappend cells flop $spare_flop lo
    }
    set width 0
    foreach {suffix master tie} $cells {
      set width [expr {$width + [[$db findMaster $master] getWidth] + $site}]
    }
    set place [free_run $block $taken $x $y $width]
    if {$place eq ""} {
      error "no free run of sites for spare cluster $cluster"
    }
    lassign $place cell_x cell_y orient
    lappend taken [list $cell_x $cell_y [expr {$cell_x + $width}] [expr {$cell_y + $height}]]

    set nets [dict create]
    foreach {suffix master tie} $spare_ties {
      set net [odb::dbNet_create $block spare_${cluster}_$tie]
      $net setSigType SIGNAL
      dict set nets $tie $net
    }
    foreach {suffix master tie} $cells {
      set inst [odb::dbInst_create $block [$db findMaster $master] spare_${cluster}_$suffix]
      $inst setOrient [cell_orient $orient]
      $inst setLocation $cell_x $cell_y
      $inst setPlacementStatus LOCKED
      foreach iterm [$inst getITerms] {
        if {[$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
          continue
        }
        if {[string match TIE* $master]} {
          if {[$iterm isOutputSignal]} {
            $iterm connect [dict get $nets $tie]
          }
        } elseif {[$iterm isInputSignal]} {
          $iterm connect [dict get $nets $tie]
        }
      }
      puts $out [format "%s,%s,%.3f,%.3f,%s,%s,%s" [$inst getName] $master \
        [expr {double($cell_x) / $dbu}] [expr {double($cell_y) / $dbu}] [$inst getOrient] $cluster $kind]
      set cell_x [expr {$cell_x + [[$inst getMaster] getWidth] + $site}]
    }
    incr index
  }
  close $out
  global_connect

  # Repair may neither size nor remove a combinational spare or a tie. A
  # spare flop is only fixed, since the tree builder stops at a held flop.
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match SDF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  puts "spare clusters: $index ([llength $anchors] at anchors)"
}

# ANCHORS
# Mean place of the cells whose names match a pattern, after the first
# global placement.
proc cells_centre {pattern} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set x 0.0
  set y 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      set x [expr {$x + [$box xCenter]}]
      set y [expr {$y + [$box yCenter]}]
      incr count
    }
  }
  if {$count == 0} {
    error "no cell matches $pattern"
  }
  return [list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}] $count]
}

# Mean place of the cells of a kept module that lie in the combinational
# input cone of the given registers' data pins. Registers go by their RTL names, which
# the database holds with escaped brackets and a suffix after a dollar sign.
proc cone_centre {registers module_pattern} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set wanted [dict create]
  foreach name $registers {
    dict set wanted $name 0
  }
  set stack {}
  foreach inst [$block getInsts] {
    regexp {^[^$]*} [string map {\\ {}} [$inst getName]] base
    if {[dict exists $wanted $base] && [$inst findITerm D] ne "NULL"} {
      dict incr wanted $base
      lappend stack [[$inst findITerm D] getNet]
    }
  }
  dict for {name found} $wanted {
    if {!$found} {
      error "register $name is not in the database"
    }
  }
  set seen [dict create]
  set x 0.0
  set y 0.0
  set count 0
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      set master [$inst getMaster]
      if {[dict exists $seen $name] || [$master isSequential] || [$master isBlock]} {
        continue
      }
      dict set seen $name 1
      if {[string match $module_pattern $name]} {
        set box [$inst getBBox]
        set x [expr {$x + [$box xCenter]}]
        set y [expr {$y + [$box yCenter]}]
        incr count
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend stack [$input getNet]
        }
      }
    }
  }
  if {$count == 0} {
    error "no cell of $module_pattern feeds [lindex $registers 0]"
  }
  return [list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}] $count]
}
