source flow/common/platform.tcl
set cell $::env(CELL)
set abstract $::env(ABSTRACT)
set liberty $::env(LIBERTY)
set def_file $::env(DEF)
set strap_layer [expr {[info exists ::env(STRAP_LAYER)] ? $::env(STRAP_LAYER) : ""}]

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
# The head of the DEF is read up to its DIEAREA.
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
if {$def_units == 0 || [llength $die] < 4} {
  close $channel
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

if {$strap_layer eq ""} {
  close $channel
  finish
}

# SUPPLY STRAPS OF THE DEF
# The special wiring is read on from the head, and every wire or RECT on the
# strap layer is kept by net. Special wires end flush at their points unless
# a point gives an extension. Vias are passed over, and a shape that cannot
# be read exactly fails the check.
proc read_straps {channel layer} {
  set straps [dict create]
  set unreadable {}
  set state outside
  set net ""
  set wire_layer ""
  set width 0
  set points {}
  set after_via 0
  set statement {}
  while {[gets $channel line] >= 0} {
    if {$state eq "outside"} {
      if {[regexp {^\s*SPECIALNETS\s} $line]} {
        set state between
      }
      continue
    }
    if {[regexp {^\s*END\s+SPECIALNETS} $line]} {
      return [list $straps $unreadable]
    }

    # Each net is read whole, up to its semicolon.
    lappend statement {*}[regexp -all -inline {\S+} $line]
    if {[lindex $statement end] ne ";"} {
      continue
    }
    set tokens $statement
    set statement {}
    set count [llength $tokens]
    for {set index 0} {$index < $count} {incr index} {
      set token [lindex $tokens $index]
      switch -- $state {
        between {
          if {$token eq "-"} {
            incr index
            set net [lindex $tokens $index]
            set state net
          }
        }
        net - wire - rect {
          if {$token eq ";"} {
            set state between
          } elseif {$token eq "NEW"} {
            set wire_layer [lindex $tokens [incr index]]
            set width [lindex $tokens [incr index]]
            set points {}
            set after_via 0
            set state wire
          } elseif {$token eq "+"} {
            set keyword [lindex $tokens [incr index]]
            if {$state in {wire rect} && [llength $points] == 0 && $keyword in {SHAPE STYLE MASK}} {
              incr index
            } elseif {$keyword in {ROUTED FIXED COVER SHIELD}} {
              if {$keyword eq "SHIELD"} {
                incr index
              }
              set wire_layer [lindex $tokens [incr index]]
              set width [lindex $tokens [incr index]]
              set points {}
              set after_via 0
              set state wire
            } elseif {$keyword in {RECT POLYGON}} {
              set wire_layer [lindex $tokens [incr index]]
              if {$keyword eq "POLYGON" && $wire_layer eq $layer} {
                lappend unreadable "$net POLYGON"
              }
              set points {}
              set state [expr {$keyword eq "RECT" ? "rect" : "net"}]
            } else {
              set state net
            }
          } elseif {$token eq "(" && $state in {wire rect}} {
            set x [lindex $tokens [incr index]]
            set y [lindex $tokens [incr index]]
            set extension 0
            if {[lindex $tokens [expr {$index + 1}]] ne ")"} {
              set extension [lindex $tokens [incr index]]
            }
            incr index
            if {$x eq "*"} {
              set x [lindex $points end 0]
            }
            if {$y eq "*"} {
              set y [lindex $points end 1]
            }
            lappend points [list $x $y $extension]
            if {$wire_layer ne $layer} {
              continue
            }
            if {$state eq "rect"} {
              if {[llength $points] == 2} {
                lassign $points first second
                set box [list [expr {min([lindex $first 0], [lindex $second 0])}] \
                  [expr {min([lindex $first 1], [lindex $second 1])}] \
                  [expr {max([lindex $first 0], [lindex $second 0])}] \
                  [expr {max([lindex $first 1], [lindex $second 1])}]]
                dict lappend straps $net $box
                set state net
              }
              continue
            }
            if {$after_via} {
              lappend unreadable "$net path on $layer continues after a via"
              continue
            }
            if {[llength $points] < 2} {
              continue
            }
            lassign [lrange $points end-1 end] first second
            lassign $first x1 y1 extension1
            lassign $second x2 y2 extension2
            set half [expr {$width / 2.0}]
            if {$x1 == $x2} {
              set low [expr {$y1 < $y2 ? $y1 - $extension1 : $y2 - $extension2}]
              set high [expr {$y1 < $y2 ? $y2 + $extension2 : $y1 + $extension1}]
              set box [list [expr {$x1 - $half}] $low [expr {$x1 + $half}] $high]
            } elseif {$y1 == $y2} {
              set low [expr {$x1 < $x2 ? $x1 - $extension1 : $x2 - $extension2}]
              set high [expr {$x1 < $x2 ? $x2 + $extension2 : $x1 + $extension1}]
              set box [list $low [expr {$y1 - $half}] $high [expr {$y1 + $half}]]
            } else {
              lappend unreadable "$net diagonal segment on $layer"
              continue
            }
            dict lappend straps $net $box
          } elseif {$state eq "wire" && [llength $points] > 0} {
            # A via at the last point, or its DO ... BY ... STEP array
            set after_via 1
          }
        }
      }
    }
  }
  lappend unreadable "no END SPECIALNETS"
  return [list $straps $unreadable]
}

lassign [read_straps $channel $strap_layer] straps unreadable
close $channel

# Boxes in nanometres, matched exactly.
proc nanometres {box units} {
  lmap value $box {expr {round(1000.0 * $value / $units)}}
}
proc contains {outer inner} {
  lassign $outer left bottom right top
  lassign $inner x1 y1 x2 y2
  expr {$left <= $x1 && $bottom <= $y1 && $right >= $x2 && $top >= $y2}
}
proc overlaps {a b} {
  expr {min([lindex $a 2], [lindex $b 2]) > max([lindex $a 0], [lindex $b 0]) &&
    min([lindex $a 3], [lindex $b 3]) > max([lindex $a 1], [lindex $b 1])}
}

# SUPPLY PINS ON THE STRAP LAYER
set pin_boxes [dict create]
foreach term [$master getMTerms] {
  if {[$term getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      set box_layer [$box getTechLayer]
      if {$box_layer ne "NULL" && [$box_layer getName] eq $strap_layer} {
        dict lappend pin_boxes [$term getName] \
          [nanometres [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $dbu]
      }
    }
  }
}
set obstruction_boxes {}
foreach box [$master getObstructions] {
  set box_layer [$box getTechLayer]
  if {$box_layer ne "NULL" && [$box_layer getName] eq $strap_layer} {
    lappend obstruction_boxes [nanometres [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $dbu]
  }
}

# COMPARISON WITH THE STRAPS
set strap_count 0
set by_net {}
set unpinned {}
foreach net [lsort [dict keys $straps]] {
  set net_straps [lmap box [dict get $straps $net] {nanometres $box $def_units}]
  dict set straps $net $net_straps
  incr strap_count [llength $net_straps]
  lappend by_net "$net [llength $net_straps]"
  set shapes [expr {[dict exists $pin_boxes $net] ? [dict get $pin_boxes $net] : {}}]
  foreach strap $net_straps {
    set found 0
    foreach shape $shapes {
      if {[contains $shape $strap]} {
        set found 1
        break
      }
    }
    if {!$found} {
      lappend unpinned "$net at x [expr {([lindex $strap 0] + [lindex $strap 2]) / 2000.0}] um"
    }
  }
}
set stray {}
set covered {}
set shape_count 0
dict for {net shapes} $pin_boxes {
  set net_straps [expr {[dict exists $straps $net] ? [dict get $straps $net] : {}}]
  foreach shape $shapes {
    incr shape_count
    set found 0
    foreach strap $net_straps {
      if {[contains $strap $shape]} {
        set found 1
        break
      }
    }
    if {!$found} {
      lappend stray "$net at x [expr {([lindex $shape 0] + [lindex $shape 2]) / 2000.0}] um"
    }
    foreach obstruction $obstruction_boxes {
      if {[overlaps $obstruction $shape]} {
        lappend covered "$net at x [expr {([lindex $shape 0] + [lindex $shape 2]) / 2000.0}] um"
        break
      }
    }
  }
}

if {[llength $unreadable]} {
  verdict "supply straps" 0 "special wiring of $def_file not read: [join [lrange $unreadable 0 4] {, }]"
} elseif {$strap_count == 0} {
  verdict "supply straps" 0 "$def_file has no special wiring on $strap_layer"
} else {
  verdict "supply straps" [expr {[llength $unpinned] == 0}] \
    [expr {[llength $unpinned] ? "$strap_layer straps of the DEF that are not a pin shape of their net: [llength $unpinned] of $strap_count ([join [lrange $unpinned 0 4] {, }])" \
      : "all $strap_count $strap_layer straps of the DEF ([join $by_net {, }]) are pin shapes of their nets"}]
}
if {$shape_count == 0} {
  verdict "supply pin shapes" 0 "the macro has no supply pin shape on $strap_layer"
} else {
  verdict "supply pin shapes" [expr {[llength $stray] == 0}] \
    [expr {[llength $stray] ? "$strap_layer supply pin shapes on no strap of their net: [llength $stray] of $shape_count ([join [lrange $stray 0 4] {, }])" \
      : "all $shape_count $strap_layer supply pin shapes lie on straps of their nets"}]
}
verdict "supply pins open" [expr {[llength $covered] == 0}] \
  [expr {[llength $covered] ? "$strap_layer supply pin shapes under an obstruction: [llength $covered] ([join [lrange $covered 0 4] {, }])" \
    : "no $strap_layer obstruction overlaps a supply pin shape ([llength $obstruction_boxes] obstruction rectangles)"}]

finish
