source flow/common/platform.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $::env(ABSTRACT_DB)

# A router outside the block reaches each pin from beyond the block's edge.
# With every layer closed over the whole block, the obstruction overlaps the
# pins and leaves no legal way in, so the abstract keeps the block's real
# shapes near its edges and closes only the rest.
write_abstract_lef {*}$::env(ABSTRACT_ARGS) $::env(LEF)
