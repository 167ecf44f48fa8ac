source flow/common/corners.tcl

# Reads a saved stage and writes its figures beside it, so that the stage's
# own database is never touched by the reporting.
set stage $::env(STAGE)
set step $::env(STEP)
set figures_file $build/$stage.figures
set ::clock_tree_built [expr {$step ne "placement"}]
load_stage $stage
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# PARASITICS
# As the stage itself saw them: placement estimates before routing, the
# global routes once they exist, extraction on detailed routes.
set_routing_layers -signal $::env(SIGNAL_LAYERS)
switch $step {
  placement -
  clock_tree {
    estimate_parasitics -placement
    set parasitics placement
  }
  global_route {
    estimate_parasitics -global_routing
    set parasitics global_route
  }
  default {
    extract_parasitics -for_timing -ext_model_file $rcx_rules
    read_constraints
    extract_parasitics -for_timing -ext_model_file $rcx_rules
    set parasitics extracted
  }
}

set out [open $figures_file.new w]
puts $out "design $design"
puts $out "stage $step"
puts $out "database $stage.odb"
puts $out "parasitics $parasitics"

# TIMING
# Worst setup slack at the slow corner, worst hold slack at the fast one.
proc slack {corner min_max} {
  return [expr {[sta::worst_slack_scene [sta::find_scene $corner] $min_max] * 1e12}]
}
set tns [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene slow] max] * 1e9}]
puts $out [format "setup_wns_ps slow %+.1f" [slack slow max]]
puts $out [format "setup_tns_ns slow %.3f" $tns]
puts $out [format "hold_wns_ps fast %+.1f" [slack fast min]]

# CELLS
# Fillers, decaps and taps are left out, so that the count follows logic,
# tree and repair alone.
set count 0
set area 0.0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {[$master getName] in $fill_cells || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr count
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts $out "cells $count"
puts $out [format "cell_area_um2 %.1f" $area]
puts $out "macros $macros"

# CONGESTION
# The global router keeps, for every gcell and layer, its tracks and the
# tracks taken (wires and blockages). Overflow is the tracks taken beyond
# those present, summed as in the router's congestion report. A region's
# usage is given as its fullest gcell, its mean, and the share of its gcells
# at 90% or more.
if {$step eq "global_route"} {
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    error "$stage.odb holds no global routes"
  }
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set nx [llength $grid_x]
  set ny [llength $grid_y]
  lassign [split $::env(SIGNAL_LAYERS) -] lowest highest
  set routing_layers {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= [[$tech findLayer $lowest] getRoutingLevel]
        && [$layer getRoutingLevel] <= [[$tech findLayer $highest] getRoutingLevel]} {
      lappend routing_layers $layer
    }
  }

  # Regions of the design, each a list of boxes in um, some judged on a
  # few layers only
  set region_layers [dict create]
  source $::env(REGIONS_TCL)

  # Every gcell whose centre lies in a box counts for that region.
  # Every gcell is also written out for the congestion map.
  set gcells [open $build/reports/${stage}_gcells.txt w]
  puts $gcells "grid $nx $ny [expr {[[$block getDieArea] xMax] / double($dbu)}] [expr {[[$block getDieArea] yMax] / double($dbu)}]"
  set total_overflow 0
  set layer_lines {}
  set region_lines {}
  foreach layer $routing_layers {
    set name [$layer getName]
    set overflow 0
    dict set tracks_all $name 0.0
    foreach region [dict keys $regions] {
      dict set peak $region 0.0
      dict set used $region 0.0
      dict set tracks $region 0.0
      dict set hot $region {}
      dict set cells $region 0
      dict set crowded $region 0
    }
    for {set ix 0} {$ix < $nx} {incr ix} {
      set x0 [lindex $grid_x $ix]
      set x1 [expr {$ix + 1 < $nx ? [lindex $grid_x [expr {$ix + 1}]] : [[$block getDieArea] xMax]}]
      set cx [expr {($x0 + $x1) / 2.0 / $dbu}]
      for {set iy 0} {$iy < $ny} {incr iy} {
        set capacity [$grid getCapacity $layer $ix $iy]
        set usage [$grid getUsage $layer $ix $iy]
        dict set tracks_all $name [expr {[dict get $tracks_all $name] + $capacity}]
        puts $gcells "$name $ix $iy [expr {round($capacity)}] [expr {round($usage)}]"
        if {$usage > $capacity} {
          set overflow [expr {$overflow + $usage - $capacity}]
        }
        set y0 [lindex $grid_y $iy]
        set y1 [expr {$iy + 1 < $ny ? [lindex $grid_y [expr {$iy + 1}]] : [[$block getDieArea] yMax]}]
        set cy [expr {($y0 + $y1) / 2.0 / $dbu}]
        dict for {region boxes} $regions {
          foreach box $boxes {
            lassign $box bx0 by0 bx1 by1
            if {$cx >= $bx0 && $cx < $bx1 && $cy >= $by0 && $cy < $by1} {
              dict set used $region [expr {[dict get $used $region] + $usage}]
              dict set tracks $region [expr {[dict get $tracks $region] + $capacity}]
              dict incr cells $region
              if {$capacity > 0} {
                set share [expr {100.0 * $usage / $capacity}]
                if {$share >= 90.0} {
                  dict incr crowded $region
                }
                if {$share > [dict get $peak $region]} {
                  dict set peak $region $share
                  dict set hot $region [list $cx $cy]
                }
              }
              break
            }
          }
        }
      }
    }
    if {[dict get $tracks_all $name] == 0} {
      error "$stage.odb holds no tracks on $name"
    }
    set overflow [expr {round($overflow)}]
    incr total_overflow $overflow
    lappend layer_lines "overflow $name $overflow"
    dict for {region boxes} $regions {
      if {[dict exists $region_layers $region] && $name ni [dict get $region_layers $region]} {
        continue
      }
      set tracks_in [dict get $tracks $region]
      if {$tracks_in == 0} {
        lappend region_lines [format "usage %s %s peak n/a mean n/a (no tracks)" $region $name]
        continue
      }
      lassign [dict get $hot $region] hx hy
      lappend region_lines [format "usage %s %s peak %.1f mean %.1f crowded %.1f at %.1f %.1f" $region $name \
        [dict get $peak $region] [expr {100.0 * [dict get $used $region] / $tracks_in}] \
        [expr {100.0 * [dict get $crowded $region] / [dict get $cells $region]}] $hx $hy]
    }
  }
  close $gcells
  puts $out "overflow total $total_overflow"
  puts $out [join $layer_lines \n]
  puts $out [join $region_lines \n]
}

# ROUTING VIOLATIONS
# The router's own check on the saved wires. Routing blockages laid over
# the lanes stand for no metal, and the supply straps that end on them would
# count as shorts, so they are taken out of this session first.
if {$step in {detailed_route eco}} {
  foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
  }
  drt::check_drc -output_file $build/reports/$stage.figures_drc.rpt
  set handle [open $build/reports/$stage.figures_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  puts $out "drc_violations $violations"
}

close $out
file rename -force $figures_file.new $figures_file
puts "wrote $figures_file"
