source flow/common/load.tcl
read_db $build/$::env(SOURCE).odb

# Ports named in DROP_PORTS leave this copy of the netlist, for a comparison
# with RTL that does not have them wired.
set block [ord::get_db_block]
foreach pattern $::env(DROP_PORTS) {
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      odb::dbBTerm_destroy $bterm
    }
  }
}
write_verilog -remove_cells $filler_cells $::env(NETLIST)
