source flow/common/platform.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
if {[info exists ::env(BLOCK_LEFS)]} {
  foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
  }
}
read_def $::env(DEF)

save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
