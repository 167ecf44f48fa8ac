source flow/common/platform.tcl

# LIBRARIES
# Only the kinds of the spare cells may be used, the kit's bar on the
# smallest cells lifted for them.
foreach lib $libs(slow) {
  read_liberty $lib
}
set_dont_use *
unset_dont_use $::env(SPARE_CELLS)

read_rtl -top $::env(SPARE_TOP) $::env(SPARE_RTL)

# With the base's arrivals and required times the new logic is built for
# speed, the late inputs nearest the outputs.
if {[info exists ::env(SPARE_SDC)] && $::env(SPARE_SDC) ne ""} {
  read_sdc $::env(SPARE_SDC)
  synthesize -goal speed
  report_checks
} else {
  synthesize -goal area
}
report_cell_usage
write_netlist -flat $::env(SPARE_NETLIST)
