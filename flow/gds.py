import os
import sys

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
def_file = os.environ["GDS_DEF"]
out_file = os.environ["GDS_FILE"]

# LAYER MAP
# The platform's technology gives the layer map. Its LEF paths count from the DEF's folder, so the
# LEF files are named here by their full paths instead.
tech = db.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
)]
config.read_lef_with_def = False

# Cells stay empty at the DEF read and take their layout from the kit's GDS below. The buffer macro has
# no layout in the kit and stays an empty cell, a black box for the decks.
config.macro_resolution_mode = 2
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
for vt in ("L", "R", "SL"):
    layout.read(os.path.join(platform, "gds", "asap7sc7p5t_28_%s_220121a.gds" % vt))

# Library cells that the design doesn't use came in as extra top cells.
for cell in [layout.cell(index) for index in layout.each_top_cell()]:
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

used = set(top.called_cells())
empty = sorted(layout.cell(index).name for index in used
               if layout.cell(index).is_empty() and layout.cell(index).child_cells() == 0)
unexpected = [name for name in empty if not name.startswith("fakeram")]
if unexpected:
    sys.exit("cells without a layout: %s" % " ".join(unexpected[:20]))

# The make rule writes to a temporary name first, so the format is given rather than read from it.
options = db.SaveLayoutOptions()
options.format = "GDS2"
layout.write(out_file, options)
print("wrote %s: %d cells, empty %s" % (out_file, len(used), " ".join(empty)))
