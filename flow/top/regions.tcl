# CONGESTION REGIONS
# The spine between the two rows of lanes, the gaps between the two lanes
# of each row, and the lanes themselves, which top wires cross on M7 alone.
set lane_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tfu_lane"} {
    set box [$inst getBBox]
    lappend lane_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
set lane_boxes [lsort -real -index 1 [lsort -real -index 0 $lane_boxes]]
if {[llength $lane_boxes] != 4} {
  error "expected four lanes, found [llength $lane_boxes]"
}
lassign $lane_boxes south_west south_east north_west north_east
set die [$block getDieArea]
set regions [dict create]
dict set regions spine [list [list [expr {[$die xMin] / double($dbu)}] [lindex $south_west 3] \
  [expr {[$die xMax] / double($dbu)}] [lindex $north_west 1]]]
dict set regions channels [list \
  [list [lindex $south_west 2] [lindex $south_west 1] [lindex $south_east 0] [lindex $south_west 3]] \
  [list [lindex $north_west 2] [lindex $north_west 1] [lindex $north_east 0] [lindex $north_west 3]]]
dict set regions lanes $lane_boxes
dict set region_layers lanes M7
