source flow/common/platform.tcl

set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow typical fast"}]
file mkdir $build/reports

# KIT
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $libs($corner) {
    read_liberty -corner $corner $lib
  }
}

# FILLERS
# Each threshold voltage has an implant layer of its own, and a gap between
# two cells of one flavour takes a filler of that flavour.
set fill_cells {}
foreach cell $filler_cells {
  foreach vt {R L SL} {
    lappend fill_cells [regsub {_R$} $cell _$vt]
  }
}

# HARDENED BLOCKS
if {[info exists ::env(BLOCK_LEFS)]} {
  foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
  }
  foreach corner $corners {
    foreach lib $::env(BLOCK_LIBS_[string toupper $corner]) {
      read_liberty -corner $corner $lib
    }
  }
}

# CONSTRAINTS
# A constraint that matches nothing stops the run. The clock tree stages set
# ::clock_tree_built before reading, so that the clocks are propagated and the
# port budgets count from the tree's mean arrival.
proc read_constraints {} {
  with_output_to_variable messages {
    read_sdc $::env(SDC_FUNC)
  }
  puts -nonewline $messages
  if {[regexp {not found|does nothing} $messages]} {
    error "$::env(SDC_FUNC) names objects that the design lacks"
  }
  source $::rc_script
}

proc load_stage {name} {
  read_db $::build/$name.odb
  read_constraints
}

proc save_stage {name} {
  write_db $::build/$name.odb
  write_def $::build/$name.def
}
