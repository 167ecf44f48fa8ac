source flow/common/platform.tcl

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_DIR)
file mkdir $out
set_thread_count $::env(THREADS)

# LIBRARIES
# Hardened blocks' timing views come after the kit, so the kit sets the units.
foreach lib [concat $libs(slow) $::env(SYNTH_BLOCK_LIBS)] {
  read_liberty $lib
}
set_dont_use $dont_use_cells

# SOURCES
set blackboxes {}
foreach module $::env(SYNTH_BLACKBOX) {
  lappend blackboxes -blackbox $module
}
set defines {}
if {[info exists ::env(SYNTH_DEFINES)]} {
  foreach define $::env(SYNTH_DEFINES) {
    lappend defines -define $define
  }
}
read_rtl -top $top {*}$blackboxes {*}$defines {*}$::env(SYNTH_RTL)

# REGISTERS
# Registers that are constant, equal or complementary from reset must stay
# under their RTL names, or sign-off's RTL check cannot pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# HIERARCHY
# These modules are changed by ECO on the routed database and need their own
# level of hierarchy there.
if {$::env(SYNTH_KEEP) ne ""} {
  set_keep_hierarchy {*}$::env(SYNTH_KEEP)
}

# THRESHOLD VOLTAGES
# A higher price on leaky cells keeps the SLVT share under the limit of the
# specification. The share is measured below.
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]
set_tie_cells -high $tie_high -low $tie_low

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# REPORTS
report_results > $out/results.rpt
report_cell_usage > $out/cell_usage.rpt
report_checks -path_count 20 -group_path_count 20 > $out/paths.rpt

set total 0
array set vt_count {R 0 L 0 SL 0}
foreach cell [get_cells -hierarchical *] {
  set master [get_property $cell ref_name]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
    incr vt_count($vt)
    incr total
  }
}
set report [open $out/vt.rpt w]
foreach vt {R L SL} {
  puts $report [format "%-3s %7d cells %5.1f%%" $vt $vt_count($vt) [expr {100.0 * $vt_count($vt) / max($total, 1)}]]
}
puts $report [format "all %7d kit cells" $total]
close $report

write_netlist $out/synth.v
