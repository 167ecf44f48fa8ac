source flow/common/load.tcl
load_stage 3_1_scan

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails follow the rows. M5 straps run north to south in VDD and
# VSS pairs. The M6 straps are the lane's supply pins, and the top puts its
# M8 straps right over them, so their places are fixed numbers: one strap of
# a net every 5.4 um, VSS halfway between two VDD straps, VDD first and last.
# The pattern is symmetric about the lane's horizontal centre line, so a lane
# mirrored about x (MX) has its VDD and VSS straps in the same rows as one in
# R0. With the 82.08 um lane, VDD strap centres lie at 0.54 + 5.4 k um
# (k = 0..15) and VSS at 3.24 + 5.4 k um (k = 0..14).
#
# Static IR at placement set the M5 width and both pitches. With the
# vectorless 92 mW of the placed lane, stock 0.12 um M5 pairs every 5.4 um
# dropped 8.5 mV, and 0.216 um pairs every 2.7 um with M6 straps every
# 2.7 um drop 3.3 mV (0.47% of 0.7 V, within the lane's 0.5%).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set height [expr {double([[$block getCoreArea] dy]) / $dbu}]
set m6_width 0.288
set m6_pitch 5.4
set m6_count [expr {int(($height - $m6_width) / $m6_pitch) + 1}]
set vdd_offset [expr {($height - ($m6_count - 1) * $m6_pitch) / 2}]
set vss_offset [expr {$vdd_offset + $m6_pitch / 2}]

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset $vdd_offset -nets VDD
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset $vss_offset -nets VSS
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRID
# The core's M5 straps cross the SRAMs, whose supply pins are M4 bars.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64 fakeregfile_64x64} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# MACRO SUPPLY VIAS
# The SRAMs' supply bars are 0.096 um tall, and pdngen fills each crossing
# with an M4 pad of the bar's height, four times M4's minimum width, which
# the deck's rule M4.W.3 forbids. Inside the lane the pads lie within the
# black boxes' pins, which the lane's drc leaves to the abstract; at the top
# the lane is a hardened block and every pad counted (60 markers in 89
# windows of the first top run). Each such via is replaced by the single
# cut row with an M4 pad of the minimum width that the core grid's stacks
# already use, centred on the bar.
set narrow [$block findVia via4_5_216_46_1_1_250_58]
if {$narrow eq "NULL"} {
  error "the core grid's single-row M4 to M5 via is missing"
}
set swapped 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    set wide {}
    foreach box [$swire getWires] {
      if {[$box isVia] && [$box getBlockVia] ne "NULL" &&
          [string match via4_5_*_96_* [[$box getBlockVia] getName]]} {
        lappend wide $box
      }
    }
    foreach box $wide {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set shape [$box getWireShapeType]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $narrow $x $y $shape
      incr swapped
    }
  }
}
puts "macro supply vias with a minimum-width M4 pad: $swapped"
if {$swapped == 0} {
  error "no macro supply via was found to replace"
}

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_2_pdn
