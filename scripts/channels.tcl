set def_file $::env(DEF)
set lane_lef [expr {[info exists ::env(LANE_LEF)] ? $::env(LANE_LEF) : "build/ordesa_tfu/lane/tfu_lane.lef"}]
set max_channel 8.0                                ;# um

proc stop {text} {
  puts "CHANNELS FAIL: $text"
  exit 1
}

# LOAD
foreach file [list $def_file $lane_lef] {
  if {![file readable $file]} {
    stop "$file is not readable"
  }
}
source flow/common/platform.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs [list $lane_lef]] {
  read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

proc um {value} {
  return [expr {$value / $::dbu}]
}

# HARD BLOCKS
# Each block is {name xmin ymin xmax ymax}. The die's four edges stand in as
# blocks of zero width just outside it.
set blocks {}
set lanes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set entry [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lappend blocks $entry
  if {[[$inst getMaster] getName] eq "tfu_lane"} {
    lappend lanes $entry
  }
}
if {[llength $lanes] != 4} {
  stop "[llength $lanes] tfu_lane instances in $def_file, expected 4"
}
lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] die_x0 die_y0 die_x1 die_y1
lappend blocks \
  [list "west edge" $die_x0 $die_y0 $die_x0 $die_y1] \
  [list "east edge" $die_x1 $die_y0 $die_x1 $die_y1] \
  [list "south edge" $die_x0 $die_y0 $die_x1 $die_y0] \
  [list "north edge" $die_x0 $die_y1 $die_x1 $die_y1]

# SPINE
# The spine is the gap between the north and the south row of lanes. Any
# gap between hard blocks narrower than it is a channel.
set spine ""
foreach lower $lanes {
  foreach upper $lanes {
    lassign $lower - lx0 ly0 lx1 ly1
    lassign $upper - ux0 uy0 ux1 uy1
    if {$uy0 >= $ly1 && min($lx1, $ux1) > max($lx0, $ux0)} {
      set gap [expr {$uy0 - $ly1}]
      if {$spine eq "" || $gap < $spine} {
        set spine $gap
      }
    }
  }
}
if {$spine eq "" || $spine <= 0} {
  stop "no two rows of lanes found, so the spine is unknown"
}
puts [format "Spine %.2f um between the lane rows" [um $spine]]

# GAPS
# A gap is the space between two facing edges over the length on which they
# overlap, with no other block inside it.
proc blocked {gap_box skip} {
  lassign $gap_box x0 y0 x1 y1
  foreach other $::blocks {
    lassign $other name ox0 oy0 ox1 oy1
    if {$name in $skip} {
      continue
    }
    if {$ox0 < $x1 && $ox1 > $x0 && $oy0 < $y1 && $oy1 > $y0} {
      return 1
    }
  }
  return 0
}

# ROWS AND CELLS IN A GAP
# Rows that overlap the gap over at least half its width, and the placed
# standard cells (no fill, decap or tap) whose origin lies inside it.
proc rows_and_cells {gap_box} {
  lassign $gap_box x0 y0 x1 y1
  set rows 0
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set overlap_x [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
    set overlap_y [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
    if {$overlap_y > 0 && 2 * $overlap_x >= $x1 - $x0} {
      incr rows
    }
  }
  set cells 0
  if {$rows > 0} {
    foreach inst [$::block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
        continue
      }
      lassign [$inst getLocation] x y
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        incr cells
      }
    }
  }
  return [list $rows $cells]
}

set channels 0
set wide 0
set abutting 0
set placed_gaps 0
foreach first $blocks {
  foreach second $blocks {
    lassign $first name_a ax0 ay0 ax1 ay1
    lassign $second name_b bx0 by0 bx1 by1
    if {$name_a eq $name_b || ([string match *edge $name_a] && [string match *edge $name_b])} {
      continue
    }
    set low_y [expr {max($ay0, $by0)}]
    set high_y [expr {min($ay1, $by1)}]
    set low_x [expr {max($ax0, $bx0)}]
    set high_x [expr {min($ax1, $bx1)}]
    if {$bx0 >= $ax1 && $high_y > $low_y} {
      set width [expr {$bx0 - $ax1}]
      set gap_box [list $ax1 $low_y $bx0 $high_y]
      set where [format "x %.2f to %.2f, y %.2f to %.2f" [um $ax1] [um $bx0] [um $low_y] [um $high_y]]
      set between "$name_a and $name_b"
    } elseif {$by0 >= $ay1 && $high_x > $low_x} {
      set width [expr {$by0 - $ay1}]
      set gap_box [list $low_x $ay1 $high_x $by0]
      set where [format "y %.2f to %.2f, x %.2f to %.2f" [um $ay1] [um $by0] [um $low_x] [um $high_x]]
      set between "$name_a and $name_b"
    } else {
      continue
    }
    if {$width == 0} {
      incr abutting
      continue
    }
    if {[blocked $gap_box [list $name_a $name_b]] || $width >= $spine} {
      continue
    }
    # A gap that holds rows of the core is placement area, filled with
    # standard cells, not a plain channel: it is listed with its rows and
    # cells and not held to the channel width.
    lassign [rows_and_cells $gap_box] rows cells
    if {$rows > 0} {
      incr placed_gaps
      puts [format "ROWS %6.2f um  %-50s %s: %d rows, %d placed cells" [um $width] $between $where $rows $cells]
      continue
    }
    incr channels
    if {[um $width] > $max_channel} {
      incr wide
      set verdict FAIL
    } else {
      set verdict PASS
    }
    puts [format "%-4s %6.2f um  %-50s %s" $verdict [um $width] $between $where]
  }
}

if {!$channels} {
  stop "no channel found between [llength $blocks] blocks and edges"
}
if {$wide} {
  stop "$wide of $channels channels wider than $max_channel um"
}
puts "CHANNELS PASS: $channels channels at most $max_channel um wide, $abutting abutting edges, $placed_gaps gaps with rows"
