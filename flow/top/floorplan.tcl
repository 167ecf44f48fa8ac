source flow/common/load.tcl

read_verilog $build/synth/synth.v
link_design $design
read_sdc $::env(SDC_FUNC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# LANES
# Lanes abut the die's outer edges. The two rows are split by the spine and
# the two lanes of a row by a gap that carries no cells.
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tfu_lane"} {
    lappend lanes $inst
  }
}
set lanes [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $lanes]
if {[llength $lanes] != 4} {
  error "expected four tfu_lane instances, found [llength $lanes]"
}
set lane_master [[lindex $lanes 0] getMaster]
set lane_width [um [$lane_master getWidth]]
set lane_height [um [$lane_master getHeight]]

# Lane origins sit on a common multiple of the site width and the M3 and M5
# track pitches, so the pins of every copy fall on the top's tracks. The
# north row stands on a multiple of the row height and the M4 pitch as well,
# because its pins are reached along the M4 tracks of the lane's own grid.
# The mirrored south row at the origin meets this by its height.
set x_step 0.432
set y_step 2.16
set row_gap 4.0
set east_x [snap_up [expr {$lane_width + $row_gap}] $x_step]

# SPINE
# The spine holds the upright 128x64 macros (33.6 um) with rows of cells
# above and below them.
set spine 40.0
set north_y [expr {round(($lane_height + $spine) / $y_step) * $y_step}]

set die_width [expr {$east_x + $lane_width}]
set die_height [expr {$north_y + $lane_height}]
set spine [expr {$north_y - $lane_height}]
puts [format "Die %.3f x %.3f um, lane %.3f x %.3f um, spine %.3f um, row gap %.3f um" \
  $die_width $die_height $lane_width $lane_height $spine [expr {$east_x - $lane_width}]]

# DIE AND ROWS
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site $site
source $tracks_script

# LANE PLACEMENT
# North row R0 with ports facing south, south row MX with ports facing north.
set lane_places [list \
  [list 0 $north_y R0] \
  [list $east_x $north_y R0] \
  [list 0 0 MX] \
  [list $east_x 0 MX]]
foreach inst $lanes place $lane_places {
  lassign $place x y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# SPINE MACROS
# The descriptor FIFO and the reorder buffer stand in the spine's west part,
# mirrored so that their pins face east towards the request and result
# logic. A channel on the west side lets the edge pins reach over them.
set spine_macros {}
foreach master_name {fakeregfile_128x64 fakeregfile_64x64} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  lappend spine_macros {*}[lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
# Their pins are on M4 at the macro's east edge, reached along the M4
# tracks, so the macros stand on a multiple of the M4 pitch and of the row
# height. The spine's M5 strap pairs repeat every 2.16 um from 0.24 um, and a
# pair beside the pin edge leaves the router no access point, so each macro
# stands where its pin edge falls midway between two pairs.
#
# The two descriptor FIFO halves stand side by side from the west end, across
# the first column of bumps. The reorder buffer stands under the second
# column, 50 um east: each register file draws 8.3 mW in the sign-off's drop
# check, and beside the FIFO halves the buffer lay 24 um from the nearest
# column, where M8 alone carried its current sideways and it took the
# worst drop of the die (1.50% VDD and 1.51% VSS of the top's 1.5%). The
# bump columns stand 50 um apart over the seam between the lanes of a row.
set macro_channel 5.0
set strap_pitch 2.16
set pin_phase 1.728
set spine_bottom $lane_height
set spine_top $north_y
set bump_column [expr {($lane_width + $east_x) / 2.0 - 100.0}]
set x $macro_channel
foreach inst $spine_macros {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    set x [expr {$bump_column - [um [[$inst getMaster] getWidth]] / 2.0}]
  }
  set x [expr {ceil(($x - $pin_phase) / $strap_pitch - 1e-9) * $strap_pitch + $pin_phase}]
  set width [um [[$inst getMaster] getWidth]]
  set height [um [[$inst getMaster] getHeight]]
  set y [expr {round(($spine_bottom + $spine_top - $height) / 2.0 / $y_step) * $y_step}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY -exact
  $inst setPlacementStatus FIRM
  set x [expr {$x + $width + $macro_channel}]
}
set macro_group_east $x

# ROW CUTS AND TAPS
# Rows stop 1.08 um short of the lanes' port edges to leave the pins' access
# free. The gaps between lanes of a row and the channels around the spine
# macros are narrower than the tap distance allows, so they hold no rows.
cut_rows -halo_width_x $macro_channel -halo_width_y 1.08 -row_min_width 14.0
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_channel -halo_width_y 1.08 -row_min_width 14.0

# PINS
# Sample, result, clock and reset on the west edge at the spine; cache ports
# on the north edge over the inner halves of the north lanes, in port order
# from west to east; register port and scan on the south edge.
if {[info exists ::env(PIN_PLAN)]} {
  source flow/common/pin_plan.tcl
} else {
  proc port_bits {patterns} {
    set names {}
    foreach pattern $patterns {
      foreach port [get_ports $pattern] {
        lappend names [get_full_name $port]
      }
    }
    return $names
  }

  set spine_low [format %.3f [expr {$spine_bottom + 1.0}]]
  set spine_high [format %.3f [expr {$spine_top - 1.0}]]
  set spine_middle [format %.3f [expr {($spine_bottom + $spine_top) / 2.0}]]
  set_io_pin_constraint -pin_names [port_bits {sreq_*}] -region left:$spine_middle-$spine_high
  set_io_pin_constraint -pin_names [port_bits {clk rst_n sres_*}] -region left:$spine_low-$spine_middle

  # The north and south pins stand over lanes, which the pin placer counts as
  # blocked on every layer, so they are placed one by one on the M7 tracks.
  proc place_edge_pins {names edge low high} {
    set pitch 0.064
    set offset 0.016
    set step [expr {($high - $low) / [llength $names]}]
    set y [expr {$edge eq "top" ? $::die_height : 0.0}]
    set x [expr {$low + $step / 2.0}]
    foreach name $names {
      set track_x [expr {round(($x - $offset) / $pitch) * $pitch + $offset}]
      place_pin -pin_name $name -layer M7 -location [list $track_x $y] -force_to_die_boundary
      set x [expr {$x + $step}]
    }
  }

  proc bus_order {a b} {
    regexp {^(.*?)(\[(\d+)\])?$} $a -> base_a - index_a
    regexp {^(.*?)(\[(\d+)\])?$} $b -> base_b - index_b
    if {$base_a ne $base_b} {
      return 0
    }
    return [expr {($index_a eq "" ? 0 : $index_a) - ($index_b eq "" ? 0 : $index_b)}]
  }

  proc ordered_bits {groups} {
    set names {}
    foreach group $groups {
      lappend names {*}[lsort -command bus_order [port_bits $group]]
    }
    return $names
  }

  set half_lane [expr {$lane_width / 2.0}]
  set cache_names {}
  foreach port_index {0 1 2 3} {
    lappend cache_names {*}[ordered_bits [list \
      creq${port_index}_valid creq${port_index}_ready creq${port_index}_addr* creq${port_index}_tag* \
      cret${port_index}_valid cret${port_index}_ready cret${port_index}_data* cret${port_index}_tag*]]
  }
  set split [expr {[llength $cache_names] / 2}]
  place_edge_pins [lrange $cache_names 0 [expr {$split - 1}]] top $half_lane $lane_width
  place_edge_pins [lrange $cache_names $split end] top $east_x [expr {$east_x + $half_lane}]

  place_edge_pins [ordered_bits {cfg_clk cfg_rst_n cfg_req cfg_we cfg_addr* cfg_wdata* cfg_ack cfg_rdata*}] \
    bottom $half_lane $lane_width
  place_edge_pins [ordered_bits {scan_en scan_in* scan_out*}] \
    bottom $east_x [expr {$east_x + $half_lane}]

  place_pins -hor_layers {M4 M6} -ver_layers {M7} -exclude top:* -exclude bottom:*
}

save_stage 2_floorplan
