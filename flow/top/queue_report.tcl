# RETURN QUEUE SPREAD
# The placed span of each return queue against its region. A cell
# outside its region stops the run once every port is reported.
set report [open $build/reports/4_place_return_queues.rpt w]
puts $report [format "%-4s %6s %10s %10s %10s %10s %10s %10s %10s %10s %8s" port cells \
  region_x0 region_x1 cells_x0 cells_x1 region_y0 region_y1 cells_y0 cells_y1 outside]
set misplaced 0
foreach {port prefix left bottom right top} $queue_regions {
  set cells_left {}
  set cells_right {}
  set cells_bottom {}
  set cells_top {}
  set outside 0
  foreach inst [$block getInsts] {
    if {[string first $prefix [string map {\\ {}} [$inst getName]]] != 0} {
      continue
    }
    set box [$inst getBBox]
    lappend cells_left [$box xMin]
    lappend cells_right [$box xMax]
    lappend cells_bottom [$box yMin]
    lappend cells_top [$box yMax]
    if {[$box xMin] < $left || [$box xMax] > $right || [$box yMin] < $bottom || [$box yMax] > $top} {
      incr outside
    }
  }
  set figures {}
  foreach value [list $left $right [tcl::mathfunc::min {*}$cells_left] [tcl::mathfunc::max {*}$cells_right] \
    $bottom $top [tcl::mathfunc::min {*}$cells_bottom] [tcl::mathfunc::max {*}$cells_top]] {
    lappend figures [expr {$value / double($dbu)}]
  }
  puts $report [format "%-4d %6d %10.2f %10.2f %10.2f %10.2f %10.2f %10.2f %10.2f %10.2f %8d" $port [llength $cells_left] \
    {*}$figures $outside]
  incr misplaced $outside
}
close $report
if {$misplaced} {
  error "$misplaced return queue cells lie outside their regions"
}
