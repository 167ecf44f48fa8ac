source flow/common/load.tcl

read_verilog $build/synth/synth.v
link_design $design
read_sdc $::env(SDC_FUNC)
source $rc_script

# OUTLINE
# The core is sized for 48% utilization (cells, taps and macros over the
# core) after scan, clock tree and repair. The routed lane of run lane-r2
# (four columns) holds 4,562 um2 of cells, 42 um2 of taps and 1,870 um2 of
# SRAMs, 6,474 um2 in all, which needs 13,488 um2 of core at 48%.
# A 2:1 outline on whole sites (0.054 um) and rows (0.27 um) gives
# 164.16 x 82.08 um (3,040 sites by 304 rows, 13,474 um2).
set width 164.16
set height 82.08
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site $site
source $tracks_script

# MACROS
# The texel FIFO macros sit at the port edge (south) and the weight banks at
# the north corners, one of each at either end of the lane. Every macro pin is
# on the macro's west edge, so the west-end macros are mirrored to face the
# lane centre. The east-end macros stand back from the edge to the nearest
# multiple of the 2.7 um M5 strap pitch, as the west-end ones do at 0, so
# that a VDD and a VSS strap pass close to each macro's centre. The drop
# analysis feeds a macro's current in at its centre, and with a strap 1 um
# away the east FIFO's thin M4 supply bars cost 1.7 mV, a quarter of the
# lane's drop limit. The gap at the edge is narrower than the macro halo, so
# it gets no rows.
set strap_pitch 2.7
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set size_x [expr {double([$master getWidth]) / $dbu}]
  set size_y [expr {double([$master getHeight]) / $dbu}]
  set west [regexp {west|horizontal} $name]
  set east [regexp {east|vertical} $name]
  if {$west == $east} {
    error "cannot tell the end of the lane for macro $name"
  }
  switch [$master getName] {
    fakeregfile_64x64 { set y 0 }
    fakeram_256x64 { set y [expr {$height - $size_y}] }
    default { error "unexpected macro [$master getName] ($name)" }
  }
  if {$west} {
    place_macro -macro_name $name -location [list 0 $y] -orientation MY
  } else {
    set x [expr {floor(($width - $size_x) / $strap_pitch) * $strap_pitch}]
    place_macro -macro_name $name -location [list $x $y] -orientation R0
  }
  $inst setPlacementStatus FIRM
}

# ROWS AND TAPS
set macro_halo 2.0
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# Ports face the spine on the south edge. The texel 0 half of the return data
# (also the horizontal weight word) enters in the west half, the texel 1 half
# (the vertical word) in the east half, and control, result, credit, clock and
# scan pins in the middle. The clock pin is at the centre of the edge.
# A speed grade takes the released pin plan, so that it fits the released
# block's place on the die.
if {[info exists ::env(PIN_PLAN)]} {
  source flow/common/pin_plan.tcl
} else {
  set middle [expr {$width / 2}]
  set control_half_width 30.0
  set macro_clearance 12.0
  place_pin -pin_name clk -layer M5 -location [list $middle 0] -pin_size {0.024 0.084} -force_to_die_boundary
  set west_data {}
  set east_data {}
  for {set bit 0} {$bit < 64} {incr bit} {
    lappend west_data "ret_data\[$bit\]"
    lappend east_data "ret_data\[[expr {$bit + 64}]\]"
  }
  set_io_pin_constraint -pin_names $west_data \
    -region bottom:$macro_clearance-[expr {$middle - $control_half_width}]
  set_io_pin_constraint -pin_names $east_data \
    -region bottom:[expr {$middle + $control_half_width}]-[expr {$width - $macro_clearance}]
  set control {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name ne "clk" && ![string match "ret_data*" $name]} {
      lappend control $name
    }
  }
  set_io_pin_constraint -pin_names $control \
    -region bottom:[expr {$middle - $control_half_width}]-[expr {$middle + $control_half_width}]
  # Pins keep 0.2 um clear of the power grid's M5 strap pairs (VSS centres at
  # 1.35 + 2.7 k um, VDD 0.288 um east of them), which reach the south edge with
  # their via stacks. Pins stand at least 0.3 um apart on each layer. At two
  # tracks an M3 and an M5 pin came 33 nm apart, and their M4 access wires broke
  # spacing at the edge.
  set strap_clearance 0.2
  set excluded {}
  for {set vss 1.35} {$vss < $width} {set vss [expr {$vss + $strap_pitch}]} {
    set west [expr {max(0.0, $vss - 0.108 - $strap_clearance)}]
    set east [expr {min($width, $vss + 0.288 + 0.108 + $strap_clearance)}]
    lappend excluded -exclude bottom:$west-$east
  }
  place_pins -hor_layers M4 -ver_layers {M3 M5} -min_distance 0.3 {*}$excluded
}

# REPORTS
report_design_area > $build/reports/2_floorplan_area.rpt
save_stage 2_floorplan
