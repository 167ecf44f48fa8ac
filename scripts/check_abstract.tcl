source flow/common/platform.tcl
set cell $::env(CELL)
set abstract $::env(ABSTRACT)
set liberty $::env(LIBERTY)
set def_file $::env(DEF)

set passed 0
set failed 0
proc verdict {name ok text} {
  if {$ok} {
    incr ::passed
    puts "PASS  $name: $text"
  } else {
    incr ::failed
    puts "FAIL  $name: $text"
  }
}

proc finish {} {
  puts "abstract check of $::abstract: $::passed passed, $::failed failed"
  exit [expr {$::failed > 0}]
}

# LOAD
foreach file [list $abstract $liberty $def_file] {
  if {![file exists $file]} {
    verdict load 0 "$file does not exist"
    finish
  }
}
read_lef $tech_lef
read_lef $abstract
read_liberty $liberty

set master [[ord::get_db] findMaster $cell]
if {$master eq "NULL"} {
  verdict load 0 "$abstract has no macro $cell"
  finish
}
set lib_cells [get_lib_cells -quiet */$cell]
if {[llength $lib_cells] != 1} {
  verdict load 0 "$liberty has [llength $lib_cells] cells named $cell, not one"
  finish
}

# PINS OF THE MACRO
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
set supplies {}
set off_edge {}
foreach term [$master getMTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} {
    lappend supplies $name
    continue
  }
  set macro_direction($name) [string tolower [$term getIoType]]
  set on_edge 0
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      if {[$box xMin] <= 0 || [$box yMin] <= 0 || [$box xMax] >= $width || [$box yMax] >= $height} {
        set on_edge 1
      }
    }
  }
  if {!$on_edge} {
    lappend off_edge $name
  }
}

# PORTS OF THE LIBERTY CELL
# A bus is listed together with its bits, and only the bits are pins.
foreach port [get_lib_pins -of_objects $lib_cells] {
  if {[$port is_bus] || [$port is_bundle]} {
    continue
  }
  set liberty_direction([get_name $port]) [get_property $port direction]
}

# COMPARISON
set missing {}
set mismatched {}
foreach name [lsort -dictionary [array names liberty_direction]] {
  if {![info exists macro_direction($name)]} {
    lappend missing $name
  } elseif {$macro_direction($name) ne $liberty_direction($name)} {
    lappend mismatched "$name macro $macro_direction($name) Liberty $liberty_direction($name)"
  }
}
set extra {}
foreach name [lsort -dictionary [array names macro_direction]] {
  if {![info exists liberty_direction($name)]} {
    lappend extra $name
  }
}
verdict "Liberty ports" [expr {[llength $missing] == 0 && [array size liberty_direction] > 0}] \
  [expr {[llength $missing] ? "ports of $cell without a pin in the macro: [llength $missing] ([join [lrange $missing 0 9]])" \
    : "all [array size liberty_direction] signal ports of $cell are pins of the macro"}]
verdict "macro pins" [expr {[llength $extra] == 0}] \
  [expr {[llength $extra] ? "signal pins of the macro without a port of $cell: [llength $extra] ([join [lrange $extra 0 9]])" \
    : "all [array size macro_direction] signal pins of the macro are ports of $cell"}]
verdict directions [expr {[llength $mismatched] == 0}] \
  [expr {[llength $mismatched] ? "pins whose direction differs: [llength $mismatched] ([join [lrange $mismatched 0 4] {, }])" \
    : "every pin has the direction of its port"}]
verdict "pins on edges" [expr {[llength $off_edge] == 0}] \
  [expr {[llength $off_edge] ? "signal pins without a shape on the outline: [llength $off_edge] ([join [lrange $off_edge 0 9]])" \
    : "every signal pin has a shape on the outline"}]
verdict supplies [expr {"VDD" in $supplies && "VSS" in $supplies}] "supply pins [lsort $supplies]"

# SIZE AGAINST THE DIE
# Only the head of the DEF is read, up to its DIEAREA.
set def_units 0
set die {}
set channel [open $def_file]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> def_units]} {
    continue
  }
  if {[regexp {^\s*DIEAREA\s+(.*);} $line -> points]} {
    set die [regexp -all -inline {\-?\d+} $points]
    break
  }
}
close $channel
if {$def_units == 0 || [llength $die] < 4} {
  verdict size 0 "$def_file has no DIEAREA with UNITS before it"
  finish
}
set xs {}
set ys {}
foreach {x y} $die {
  lappend xs $x
  lappend ys $y
}
set die_width [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / $def_units}]
set die_height [expr {double([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $def_units}]
set macro_width [expr {double($width) / $dbu}]
set macro_height [expr {double($height) / $dbu}]
verdict size [expr {abs($macro_width - $die_width) < 1e-6 && abs($macro_height - $die_height) < 1e-6}] \
  "macro $macro_width x $macro_height um, die $die_width x $die_height um"

finish
