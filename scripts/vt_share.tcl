set max_share 32.0                                 ;# percent of standard cells in SLVT
set macros {tfu_lane fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64}

# Fill, decap and tap cells are physical only and are left out of the count.
set physical {^(FILLER|DECAP|TAPCELL)}

proc count_cells {def_file} {
  set counts [dict create R 0 L 0 SL 0 macro 0 physical 0]
  set declared -1
  set found 0
  set inside 0
  set channel [open $def_file]
  while {[gets $channel line] >= 0} {
    if {!$inside} {
      if {[regexp {^COMPONENTS\s+(\d+)\s*;} $line -> declared]} {
        set inside 1
      }
      continue
    }
    if {[string match "END COMPONENTS*" $line]} {
      set inside 0
      break
    }
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] ne "-"} {
      continue
    }
    incr found
    set master [lindex $words 2]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
      if {[regexp $::physical $master]} {
        dict incr counts physical
      } else {
        dict incr counts $flavour
      }
    } elseif {$master in $::macros} {
      dict incr counts macro
    } else {
      close $channel
      error "$def_file: component [lindex $words 1] of unknown master '$master'"
    }
  }
  close $channel
  if {$declared < 0} {
    error "$def_file: no COMPONENTS section"
  }
  if {$inside || $found != $declared} {
    error "$def_file: read $found of $declared components"
  }
  return $counts
}

# COUNT EACH LEVEL
if {![llength $argv]} {
  puts "vt_share: no LEVEL=DEF given"
  exit 1
}
set failed 0
puts [format "%-12s %8s %8s %8s %8s %7s  %s" level cells RVT LVT SLVT SLVT% excluded]
foreach argument $argv {
  if {![regexp {^([^=]+)=(.+)$} $argument -> level def_file]} {
    puts "FAIL  $argument: expected LEVEL=DEF"
    incr failed
    continue
  }
  if {[catch {count_cells $def_file} counts]} {
    puts "FAIL  $level: $counts"
    incr failed
    continue
  }
  set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
  if {!$cells} {
    puts "FAIL  $level: $def_file holds no standard cells"
    incr failed
    continue
  }
  set share [expr {100.0 * [dict get $counts SL] / $cells}]
  set verdict [expr {$share <= $max_share ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failed
  }
  puts [format "%-12s %8d %8d %8d %8d %6.1f%%  %d fill, decap and tap, %d macros  %s" \
    $level $cells [dict get $counts R] [dict get $counts L] [dict get $counts SL] $share \
    [dict get $counts physical] [dict get $counts macro] $verdict]
}

if {$failed} {
  puts "VT SHARE FAIL: $failed of [llength $argv] levels over $max_share% SLVT or unread"
  exit 1
}
puts "VT SHARE PASS: every level at or under $max_share% SLVT"
