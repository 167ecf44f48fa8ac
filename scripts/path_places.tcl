proc stop {text} {
  puts "PATH PLACES FAIL: $text"
  exit 1
}

foreach name {LAYOUT REPORT START} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}
read_db $::env(LAYOUT)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

# PATH
# The data part of the first path from the input port START, from its
# external delay to the arrival time. Sign-off writes its reports in ns.
set report [open $::env(REPORT)]
set lines [split [read $report] \n]
close $report
set first [lsearch -exact $lines "Startpoint: $::env(START) (input port clocked by clk)"]
if {$first < 0} {
  stop "no path from $::env(START) in $::env(REPORT)"
}
set steps {}
set seen_external 0
foreach line [lrange $lines $first end] {
  if {[string match *slack* $line]} {
    break
  }
  if {[string match "*input external delay*" $line]} {
    set seen_external 1
    continue
  }
  if {!$seen_external} {
    continue
  }
  if {[string match "*data arrival time*" $line]} {
    break
  }
  if {[regexp {([\d.]+)\s+([\d.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)} $line -> delay time pin cell]} {
    lappend steps [list $pin $cell $delay $time]
  }
}

# PLACES
# Each step is placed at its pin's centre. A port is placed at its pin.
proc place {pin} {
  set block $::block
  if {[regexp {^(.*)/([^/]+)$} $pin -> inst_name term]} {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      # Register names keep their brackets escaped in the database.
      set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL"} {
      stop "$inst_name is not in the layout"
    }
    set box [[$inst findITerm $term] getBBox]
  } else {
    set bterm [$block findBTerm $pin]
    if {$bterm eq "NULL"} {
      stop "$pin is not a port of the layout"
    }
    set box [$bterm getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]]
}

puts "PATH PLACES $::env(START): [file tail $::env(REPORT)]"
set total 0.0
set previous ""
foreach step $steps {
  lassign $step pin cell delay time
  lassign [place $pin] x y
  set distance 0.0
  if {$previous ne ""} {
    lassign $previous px py
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    set total [expr {$total + $distance}]
  }
  puts [format "%-55s %-22s delay %6.1f ps  at %7.2f %7.2f um  %6.1f um from the last" \
    $pin $cell [expr {$delay * 1000}] $x $y $distance]
  set previous [list $x $y]
}
puts [format "path length %.1f um (Manhattan, pin to pin)" $total]
