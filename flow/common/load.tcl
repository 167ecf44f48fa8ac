source flow/common/platform.tcl

set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
file mkdir $build/reports

# KIT
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $libs($corner) {
  read_liberty $lib
}

# HARDENED BLOCKS
if {[info exists ::env(BLOCK_LEFS)]} {
  foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(BLOCK_LIBS_[string toupper $corner]) {
    read_liberty $lib
  }
}

# A constraint that matches nothing stops the run.
proc load_stage {name} {
  read_db $::build/$name.odb
  with_output_to_variable messages {
    read_sdc $::env(SDC_FUNC)
  }
  puts -nonewline $messages
  if {[regexp {not found|does nothing} $messages]} {
    error "$::env(SDC_FUNC) names objects that the design lacks"
  }
  source $::rc_script
}

proc save_stage {name} {
  write_db $::build/$name.odb
  write_def $::build/$name.def
}
