import fnmatch
import os
import sys

import klayout.db as db


kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_file, gds_file = sys.argv[1], sys.argv[2]
allow_empty = os.environ.get("GDS_ALLOW_EMPTY", "fake*").split()

# LAYER MAP AND LEF
# The technology file's LEF paths are relative to a folder of the flow's own,
# so the reader gets every LEF by its full path.
technology = db.Technology()
technology.load(os.path.join(kit, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(kit, "lef", "asap7_tech_1x_201209.lef")] + [
    os.path.join(kit, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")
] + [os.path.join(kit, "lef", f"{name}.lef") for name in ("fakeram_256x64", "fakeregfile_64x64", "fakeregfile_128x64")]
lefdef.lef_files += os.environ.get("BLOCK_LEFS", "").split()

# CELLS
# Standard cells take their layout from the kit's GDS and hardened blocks
# from their own (BLOCK_GDS). The SRAMs have none and stay empty cells, black
# boxes for the decks.
lefdef.macro_layout_files = [os.path.join(kit, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("R", "L", "SL")]
lefdef.macro_layout_files += os.environ.get("BLOCK_GDS", "").split()
lefdef.macro_resolution_mode = 2

layout = db.Layout()
layout.read(def_file, options)

missing = []
for cell in layout.each_cell():
    if cell.is_ghost_cell():
        cell.ghost_cell = False
    if cell.is_empty() and not any(fnmatch.fnmatch(cell.name, pattern) for pattern in allow_empty):
        missing.append(cell.name)
if missing:
    sys.exit(f"cells without layout: {' '.join(sorted(missing))}")

top = layout.top_cells()
if len(top) != 1:
    sys.exit(f"expected one top cell, found {[cell.name for cell in top]}")
layout.write(gds_file)
print(f"wrote {gds_file}: top cell {top[0].name}, {layout.cells()} cells")
