# PIN PLAN
# Every signal pin is given the box that the plan names, on the die in
# database units, in place of the pin placer's choice.
proc place_planned_pin {name status layer x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "pin plan names $name, which the design lacks"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
  # The database calls a DEF pin's FIXED status FIRM.
  $bpin setPlacementStatus [expr {$status eq "FIXED" ? "FIRM" : $status}]
}

source $::env(PIN_PLAN)

set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![llength [$bterm getBPins]]} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "the pin plan leaves [llength $unplaced] pins unplaced, first [lindex $unplaced 0]"
}
