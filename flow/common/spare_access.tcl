# SPARE PIN ACCESS
# Each spare pin keeps one way in for a later metal-only change: an M2 stub
# over the pin's top track and an M3 stub above it stay free through the
# detailed route. The obstructions are taken away after the route, so the
# layout carries none of them.
proc track_near {grid coordinate direction} {
  set best ""
  foreach track [expr {$direction eq "y" ? [$grid getGridY] : [$grid getGridX]}] {
    if {$best eq "" || abs($track - $coordinate) < abs($best - $coordinate)} {
      set best $track
    }
  }
  return $best
}

# The pin's tallest M1 shape on the die. Rows here are upright or mirrored
# about the x axis only.
proc tallest_shape {inst iterm} {
  lassign [$inst getLocation] origin_x origin_y
  set height [[$inst getMaster] getHeight]
  set mirrored [expr {[$inst getOrient] eq "MX"}]
  set best {}
  set best_height -1
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getName] ne "M1"} {
        continue
      }
      set y0 [expr {$mirrored ? $height - [$shape yMax] : [$shape yMin]}]
      set y1 [expr {$mirrored ? $height - [$shape yMin] : [$shape yMax]}]
      if {$y1 - $y0 > $best_height} {
        set best_height [expr {$y1 - $y0}]
        set best [list [expr {$origin_x + [$shape xMin]}] [expr {$origin_y + $y0}] \
          [expr {$origin_x + [$shape xMax]}] [expr {$origin_y + $y1}]]
      }
    }
  }
  if {$best eq ""} {
    error "[$inst getName]/[[$iterm getMTerm] getName] has no M1 shape"
  }
  return $best
}

proc reserve_spare_access {} {
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set m2 [$tech findLayer M2]
  set m3 [$tech findLayer M3]
  set m2_grid [$block findTrackGrid $m2]
  set m3_grid [$block findTrackGrid $m3]
  set pitch [$m2 getPitch]
  set width [expr {[$m2 getWidth] / 2}]
  set ::spare_access {}
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      lassign [tallest_shape $inst $iterm] x0 y0 x1 y1
      set y [track_near $m2_grid [expr {$y1 - $width}] y]
      if {$y > $y1 || $y < $y0} {
        set y [track_near $m2_grid [expr {($y0 + $y1) / 2}] y]
      }
      set column [track_near $m3_grid [expr {($x0 + $x1) / 2}] x]
      lappend ::spare_access [odb::dbObstruction_create $block $m2 \
        [expr {$x0 - $pitch - $width}] [expr {$y - $width}] [expr {$x1 + $pitch + $width}] [expr {$y + $width}]]
      lappend ::spare_access [odb::dbObstruction_create $block $m3 \
        [expr {$column - $width}] [expr {$y - 2 * $pitch - $width}] [expr {$column + $width}] [expr {$y + 2 * $pitch + $width}]]
    }
  }
  puts "spare access: [expr {[llength $::spare_access] / 2}] pins hold an M2 and an M3 stub"
}

proc release_spare_access {} {
  foreach obstruction $::spare_access {
    odb::dbObstruction_destroy $obstruction
  }
  set ::spare_access {}
}
