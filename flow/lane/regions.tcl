# CONGESTION REGIONS
# The bands between the end macros and the multiplier columns, on either
# side, where the macros' pins meet the datapath. The columns' extent is
# taken from their placed cells.
set column_x {}
foreach inst [$block getInsts] {
  if {[string match g_column* [$inst getName]]} {
    lassign [$inst getLocation] x y
    lappend column_x [expr {$x / double($dbu)}]
  }
}
if {[llength $column_x] == 0} {
  error "no multiplier column cells found"
}
set column_x [lsort -real $column_x]
set column_west [lindex $column_x 0]
set column_east [lindex $column_x end]
set macro_west 0.0
set macro_east 1e9
set middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2.0 / $dbu}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] / double($dbu) < $middle} {
    set macro_west [expr {max($macro_west, [$box xMax] / double($dbu))}]
  } else {
    set macro_east [expr {min($macro_east, [$box xMin] / double($dbu))}]
  }
}
set core [$block getCoreArea]
set low [expr {[$core yMin] / double($dbu)}]
set high [expr {[$core yMax] / double($dbu)}]
set regions [dict create]
dict set regions band [list [list $macro_west $low $column_west $high] [list $column_east $low $macro_east $high]]
dict set regions columns [list [list $column_west $low $column_east $high]]
