# GDS of the final layout: the DEF streamed with the kit's layer map and the cells' own GDS.
# The fake SRAMs have no layout and stay empty black boxes.
import glob
import os
import sys

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
def_file, gds_out = sys.argv[1], sys.argv[2]

technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + [
    os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "SL", "R")
] + [os.path.join(platform, "lef", f"{macro}.lef") for macro in ("fakeregfile_128x64", "fakeram7_64x256", "fakeram7_64x28")]
lefdef.macro_layout_files = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
lefdef.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)

top = layout.top_cell()
empty = []
missing = []
for cell in layout.each_cell():
    if cell.name.startswith("fake"):
        cell.clear_shapes()
        cell.clear_insts()
        empty.append(cell.name)
    elif cell.cell_index() != top.cell_index() and cell.is_empty():
        missing.append(cell.name)
if missing:
    sys.exit(f"gds_merge: cells without layout: {' '.join(sorted(set(missing))[:20])}")

layout.write(gds_out)
print(f"gds_merge: {gds_out}, {layout.cells()} cells, black boxes {' '.join(sorted(set(empty)))}")
