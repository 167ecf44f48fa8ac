# Every spare of the places file is in the database with its master, place
# and orientation, locked, with its inputs on its cluster's tie net and its
# output on no net. SPARES_USED names spares that a change has wired into
# the logic: those keep master and place, and their pins may differ.
source flow/common/platform.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
if {[info exists ::env(BLOCK_LEFS)]} {
  foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
  }
}
if {[string match *.odb $::env(DB)]} {
  read_db $::env(DB)
} else {
  read_def $::env(DB)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set used {}
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
  set used [split [string trim [read [open $::env(SPARES_USED)]]] "\n"]
}

set problems {}
set counts [dict create]
set places [open $::env(SPARES)]
gets $places header
while {[gets $places line] >= 0} {
  lassign [split $line ,] name master x y orient cluster kind
  dict incr counts $master
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend problems "$name is missing"
    continue
  }
  if {[[$inst getMaster] getName] ne $master} {
    lappend problems "$name is [[$inst getMaster] getName], not $master"
  }
  lassign [$inst getLocation] at_x at_y
  if {$at_x != round($x * $dbu) || $at_y != round($y * $dbu) || [$inst getOrient] ne $orient} {
    lappend problems [format "%s moved to (%.3f, %.3f) %s from (%s, %s) %s" $name \
      [expr {double($at_x) / $dbu}] [expr {double($at_y) / $dbu}] [$inst getOrient] $x $y $orient]
  }
  if {![$inst isFixed]} {
    lappend problems "$name is [$inst getPlacementStatus], not locked"
  }
  if {[lsearch -exact $used $name] >= 0} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "no net" : [$net getName]}]
    if {[string match TIE* $master]} {
      set tie [expr {[string match TIELO* $master] ? "lo" : "hi"}]
      if {$net_name ne "spare_${cluster}_$tie"} {
        lappend problems "$name/$pin is on $net_name"
      }
    } elseif {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        lappend problems "$name/$pin drives $net_name"
      }
    } elseif {![string match spare_${cluster}_* $net_name]} {
      lappend problems "$name/$pin is on $net_name, not a tie of $cluster"
    }
  }
}
close $places

set total 0
dict for {master count} $counts {
  puts [format "spare %-22s %4d" $master $count]
  incr total $count
}
puts "spare cells: $total in the places file, [llength $used] used by a change"
if {$total == 0} {
  lappend problems "the places file lists no spare"
}
foreach problem [lrange $problems 0 19] {
  puts "FAIL $problem"
}
if {[llength $problems]} {
  puts "spare check: [llength $problems] problems"
  exit 1
}
puts "spare check: PASS"
exit 0
