import os
import sys

import klayout.db as db

def_file, gds_file, top_name = sys.argv[1:4]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# TECHNOLOGY AND VIEWS
# LEF paths are given in full, because KLayout counts the technology's own paths from the DEF's folder.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [
    os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"),
    *[os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in ("R", "L", "SL")],
    os.path.join(platform, "lef", "fakeregfile_128x64.lef"),
    os.path.join(platform, "lef", "fakeregfile_64x64.lef"),
]

# DEF
layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# CELL LAYOUTS
for flavor in ("R", "L", "SL"):
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavor}_220121a.gds"))

# The platform's register files have no layout, so they stay as their empty outlines.
merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(top_name).copy_tree(top)
empty = sorted(cell.name for cell in merged.each_cell() if cell.is_empty())
unexpected = [name for name in empty if not name.startswith("fakeregfile_")]
if unexpected:
    sys.exit(f"cells without layout: {' '.join(unexpected)}")
merged.write(gds_file)
print(f"wrote {gds_file}; without layout: {' '.join(empty)}")
