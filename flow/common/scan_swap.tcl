source flow/common/load.tcl
load_stage 2_floorplan

# SCAN FLOPS
# Each DFFHQN takes the SDFH of the same drive and threshold voltage. Both
# have D, CLK and QN, so the functional wiring is kept as it is, and the new
# SI and SE pins are left open for the stitching step.
set block [ord::get_db_block]
set db [ord::get_db]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  incr swapped
}

set leftover 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    incr leftover
  }
}
if {$leftover > 0} {
  error "$leftover flops have no scan twin"
}
puts "scan swap: $swapped flops replaced by SDFH"

save_stage 3_1_scan
