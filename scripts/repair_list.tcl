# Lists the buffers of the electrical repair on a stage after global routing,
# with the pins above and below each, for scripts/repair_buffers.tcl.
set stage_file $::env(STAGE_DB)
set list_file $::env(LIST_FILE)
if {![file exists $stage_file]} {
  error "no database $stage_file"
}
read_db $stage_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The electrical repair names its buffers by kind: load_slew for slew, load
# and fanout, wire and max_length for long wires.
set repair_pattern {(^|/)(load_slew|wire|max_length)[0-9]+$}
set buffer_pattern {^(BUF|HB|INV|CKINV)}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return "port:[$bterm getName]"
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# UPSTREAM
# Every driver up through buffers and inverters, nearest first, so that the
# reader can take the first one that the earlier stage has.
proc upstream {inst} {
  set chain {}
  for {set depth 0} {$depth < 32} {incr depth} {
    set iterm [input_iterm $inst]
    if {$iterm eq ""} {
      break
    }
    set driver [net_driver [$iterm getNet]]
    if {$driver eq ""} {
      lappend chain "none"
      break
    }
    if {[string match port:* $driver]} {
      lappend chain $driver
      break
    }
    lappend chain [pin_name $driver]
    set inst [$driver getInst]
    if {![regexp $::buffer_pattern [[$inst getMaster] getName]]} {
      break
    }
  }
  return $chain
}

# DOWNSTREAM
# Loads below the buffer, through the repair's own buffers.
proc downstream {inst depth} {
  set leaves {}
  set out [output_iterm $inst]
  if {$out eq "" || [$out getNet] eq "NULL" || $depth > 16} {
    return $leaves
  }
  set net [$out getNet]
  foreach bterm [$net getBTerms] {
    lappend leaves "port:[$bterm getName]"
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[regexp $::repair_pattern [$load getName]]} {
      lappend leaves {*}[downstream $load [expr {$depth + 1}]]
    } else {
      lappend leaves [pin_name $iterm]
    }
  }
  return $leaves
}

set out [open $list_file.new w]
puts $out "buffer\tcell\tarea_um2\tx_um\ty_um\tnet\tupstream\tloads"
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp $repair_pattern $name]} {
    continue
  }
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  lassign [$inst getLocation] x y
  set net [[output_iterm $inst] getNet]
  puts $out [join [list $name [$master getName] [format %.4f $area] \
    [format %.2f [expr {$x / double($dbu)}]] [format %.2f [expr {$y / double($dbu)}]] \
    [$net getName] [join [upstream $inst] ,] [join [downstream $inst 0] ,]] \t]
  incr count
}
close $out
file rename -force $list_file.new $list_file
puts "repair_list: $count buffers of the electrical repair in $stage_file"
