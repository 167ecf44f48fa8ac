source flow/common/platform.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $::env(ABSTRACT_DB)

# STRAPS OF THE SUPPLY NETS
set block [ord::get_db_block]
set layer $::env(SUPPLY_PIN_LAYER)
set channel [open $::env(STRAPS) w]
puts $channel "UNITS [$block getDbUnitsPerMicron]"
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
        continue
      }
      puts $channel "[$net getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
close $channel
