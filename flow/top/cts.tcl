source flow/common/corners.tcl
source flow/top/reports.tcl
load_stage 4_place
set_routing_layers -signal M2-M7
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SPINE GEOMETRY
set lanes [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "tfu_lane" ? $inst : [continue]}}]]
set spine_bottom [expr {[[[lindex $lanes 2] getBBox] yMax] / double($dbu)}]
set spine_top [expr {[[[lindex $lanes 0] getBBox] yMin] / double($dbu)}]
set spine_y [expr {($spine_bottom + $spine_top) / 2.0}]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set spine_centre [expr {$die_width / 2.0}]

# CLOCK TRUNK
# clk enters on the west edge at the spine. Three buffers on the spine's
# centre line carry it east, past the register files, to the root of the
# tree at the spine's centre. They are kept out of the tree build and its
# repairs, so the tree is built below the root.
set trunk_buffer BUFx16f_ASAP7_75t_L
set net [get_nets -of_objects [get_ports clk]]
set trunk {}
set index 0
foreach x [list 50.0 [expr {($spine_centre + 50.0) / 2.0}] $spine_centre] {
  set buffer [insert_buffer -net $net -buffer_cell $trunk_buffer -location [list $x $spine_y] \
    -buffer_name clk_trunk_$index -net_name clk_trunk_$index]
  lappend trunk $buffer
  set net [get_nets -of_objects [get_pins [get_full_name $buffer]/Y]]
  incr index
}
set_dont_touch $trunk
puts "clk root net [get_full_name $net] at [format {%.1f %.1f} $spine_centre $spine_y]"

# TREES
# The lanes are sinks whose views carry their own insertion delay, so the
# tree reaches their clock pins that much earlier. The register files are
# plain sinks of the register tree. Clock wires are estimated on M5, where
# the upper levels of the tree are routed.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_size 24 -sink_clustering_max_diameter 40 {*}$::env(CTS_ARGS)
report_cts -out_file $build/reports/5_cts_tree.rpt

# REPAIR
# The SDC is read again with the tree built, so that the clocks are
# propagated and the port budgets count from the registers' mean arrival.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 15
if {$::env(CTS_HOLD_REPAIR)} {
  repair_timing -hold -hold_margin 5
}
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_stage 5_cts
report_clock_arrivals 5_cts

save_stage 5_cts
