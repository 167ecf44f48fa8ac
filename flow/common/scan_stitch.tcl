# SCAN STITCH
# Sourced after the first global placement. SCAN_DOMAINS pairs each clock
# port with the scan port indices of its chains, for example "clk {0 1 2 3}".
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set max_chain_length 1600

# CLOCK DOMAINS
# A flop's domain is the clock port found by walking back through buffers,
# inverters and clock gates.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {1} {
    if {$net eq "NULL"} {
      return ""
    }
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
}

set domain_flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq ""} {
    error "no clock port found for scan flop [$inst getName]"
  }
  dict lappend domain_flops $root $inst
}

# SCAN ENABLE
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}
foreach {root flops} $domain_flops {
  foreach inst $flops {
    [$inst findITerm SE] connect $scan_enable
  }
}

# CHAINS
# Each domain's flops are cut into as many vertical strips as it has chains,
# with equal counts, and each strip is walked as a serpentine from south to
# north in bands of ten rows. The strips go to the chains in the order of
# their scan input pins from west to east.
proc port_x {name} {
  set bterm [$::block findBTerm $name]
  set box [$bterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc connect_port {name net} {
  set bterm [$::block findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    set loads 0
    foreach term [$old getITerms] {
      if {[$term isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$old getBTerms]] == 0} {
      set drivers [lmap term [$old getITerms] { $term getInst }]
      foreach inst $drivers {
        odb::dbInst_destroy $inst
      }
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

set band [expr {10 * 0.27 * $dbu}]
set report [open $build/reports/scan_chains.rpt w]
foreach {root indices} $::env(SCAN_DOMAINS) {
  if {![dict exists $domain_flops $root]} {
    error "no scan flops in the domain of $root"
  }
  set flops [dict get $domain_flops $root]
  set count [llength $indices]
  if {[llength $flops] > $count * $max_chain_length} {
    error "[llength $flops] flops of $root do not fit $count chains of $max_chain_length"
  }

  set by_x [lsort -integer -index 1 [lmap inst $flops { list $inst [lindex [$inst getLocation] 0] [lindex [$inst getLocation] 1] }]]
  set ordered_indices [lsort -integer -index 1 [lmap index $indices { list $index [port_x "scan_in\[$index\]"] }]]
  set total [llength $by_x]
  for {set strip 0} {$strip < $count} {incr strip} {
    set first [expr {$strip * $total / $count}]
    set last [expr {($strip + 1) * $total / $count - 1}]
    set keyed {}
    foreach entry [lrange $by_x $first $last] {
      lassign $entry inst x y
      set row_band [expr {int($y / $band)}]
      set along [expr {$row_band % 2 ? -$x : $x}]
      lappend keyed [list $inst $row_band $along]
    }
    set chain [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] { lindex $entry 0 }]

    # A chain must not end on a synchronizer's first stage.
    if {[string match *meta* [[lindex $chain end] getName]]} {
      set chain [concat [lrange $chain 0 end-2] [lindex $chain end] [lindex $chain end-1]]
    }

    set index [lindex $ordered_indices $strip 0]
    set scan_in_net [[$block findBTerm "scan_in\[$index\]"] getNet]
    if {$scan_in_net eq "NULL"} {
      set scan_in_net [odb::dbNet_create $block "scan_in_$index"]
      [$block findBTerm "scan_in\[$index\]"] connect $scan_in_net
    }
    set previous $scan_in_net
    foreach inst $chain {
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst]
    }
    connect_port "scan_out\[$index\]" $previous
    puts $report [format "chain %2d  clock %-8s  flops %5d  first %s  last %s" $index $root [llength $chain] \
      [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  }
}
close $report
