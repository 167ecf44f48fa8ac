source flow/common/platform.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $::env(LANE_DB)

# The router of the top reaches each lane pin from outside the lane. With
# every layer closed over the whole lane, the obstruction overlaps the pins
# and leaves no legal way in, so the lane's real shapes are kept within 1 um
# of its edges and only the rest is closed.
write_abstract_lef -bloat_factor 0 -edge_detail 1.0 $::env(LEF)
