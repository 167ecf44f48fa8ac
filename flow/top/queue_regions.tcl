# RETURN QUEUE REGIONS
# Each return port's queue is held in the spine rows under the x-span of
# its own cret pins, so that the port's inputs stay short and the
# crossbar's lane outputs carry the distance to the lanes. The global
# placer keeps other cells out of an inclusive region too, so each region
# is only as tall as its queue needs at the target density, against the
# spine's north edge.
set spine_bottom {}
set spine_top {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend spine_bottom [$box yMin]
  lappend spine_top [$box yMax]
  set row_height [$box dy]
}
set spine_bottom [tcl::mathfunc::min {*}$spine_bottom]
set spine_top [tcl::mathfunc::max {*}$spine_top]

set queue_regions {}
foreach port {0 1 2 3} {
  set left {}
  set right {}
  foreach bterm [$block getBTerms] {
    if {![string match "cret${port}_*" [$bterm getName]]} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend left [$box xMin]
        lappend right [$box xMax]
      }
    }
  }
  if {![llength $left]} {
    error "texel return port $port has no placed pins"
  }
  set left [tcl::mathfunc::min {*}$left]
  set right [tcl::mathfunc::max {*}$right]

  # Instance names keep the escaped brackets of the hierarchy.
  set prefix "u_crossbar.g_port\[$port\].u_queue."
  set queue_cells {}
  set queue_area 0.0
  foreach inst [$block getInsts] {
    if {[string first $prefix [string map {\\ {}} [$inst getName]]] == 0} {
      lappend queue_cells $inst
      set master [$inst getMaster]
      set queue_area [expr {$queue_area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  if {![llength $queue_cells]} {
    error "no cells of return queue $port"
  }
  set rows [expr {int(ceil($queue_area / $density / ($right - $left) / $row_height))}]
  set bottom [expr {max($spine_bottom, $spine_top - $rows * $row_height)}]

  set region [odb::dbRegion_create $block return_queue_$port]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $left $bottom $right $spine_top
  set group [odb::dbGroup_create $region return_queue_$port]
  foreach inst $queue_cells {
    $group addInst $inst
  }
  puts [format "return queue %d: %d cells in x %.2f to %.2f um, y %.2f to %.2f um" $port [llength $queue_cells] \
    [expr {$left / double($dbu)}] [expr {$right / double($dbu)}] \
    [expr {$bottom / double($dbu)}] [expr {$spine_top / double($dbu)}]]
  lappend queue_regions $port $prefix $left $bottom $right $spine_top
}
