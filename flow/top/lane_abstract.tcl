source flow/common/platform.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $::env(LANE_DB)

# The router of the top reaches each lane pin from outside the lane. With
# every layer closed over the whole lane, the obstruction overlaps the pins
# and leaves no legal way in, so the abstract keeps the lane's real shapes
# near its edges and closes only the rest.
write_abstract_lef {*}$::env(ABSTRACT_ARGS) $::env(LEF)
