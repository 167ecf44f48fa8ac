import os
import sys

import klayout.db as db


kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_file, lane_lef, lane_gds, gds_file = (os.path.abspath(path) for path in sys.argv[1:5])
macros = ("fakeram_256x64", "fakeregfile_64x64", "fakeregfile_128x64")

# LAYER MAP AND LEF
# The technology file's LEF paths are relative to a folder of the flow's own,
# so the reader gets every LEF by its full path.
technology = db.Technology()
technology.load(os.path.join(kit, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = (
    [os.path.join(kit, "lef", "asap7_tech_1x_201209.lef")]
    + [os.path.join(kit, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    + [os.path.join(kit, "lef", f"{name}.lef") for name in macros]
    + [lane_lef]
)

# STANDARD CELLS
# Standard cells take their layout from the kit's GDS. The lanes and the
# register files are left as ghost cells here.
lefdef.macro_layout_files = [os.path.join(kit, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("R", "L", "SL")]
lefdef.macro_resolution_mode = 2

layout = db.Layout()
layout.read(def_file, options)

# LANES
# The lane's own GDS fills the tfu_lane cell. Its standard cells and macros
# are already in the layout with the same content, so they are skipped.
lane_options = db.LoadLayoutOptions()
lane_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
lane_cell = layout.cell("tfu_lane")
if lane_cell is None:
    sys.exit("the DEF has no tfu_lane instance")
lane_cell.clear()
lane_cell.ghost_cell = True
layout.read(lane_gds, lane_options)
lane_cell = layout.cell("tfu_lane")
if lane_cell.is_empty():
    sys.exit(f"{lane_gds} left the tfu_lane cell empty")

# BLACK BOXES
# The register files and SRAMs have no layout in the kit and stay empty.
missing = []
for cell in layout.each_cell():
    if cell.is_ghost_cell():
        cell.ghost_cell = False
    if cell.is_empty() and cell.name not in macros:
        missing.append(cell.name)
if missing:
    sys.exit(f"cells without layout: {' '.join(sorted(missing))}")

top = layout.top_cells()
if len(top) != 1:
    sys.exit(f"expected one top cell, found {[cell.name for cell in top]}")
layout.write(gds_file)
print(f"wrote {gds_file}: top cell {top[0].name}, {layout.cells()} cells")
