import os
import sys

import klayout.db as db

def_file, gds_file, top_name, partition_lef, partition_gds = sys.argv[1:6]
partition_name = "tracker"
black_boxes = ("cpr_pll",)
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# TECHNOLOGY AND VIEWS
# LEF paths are given in full, because KLayout counts the technology's own paths from the DEF's folder.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [
    os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"),
    *[os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in ("R", "L", "SL")],
    os.path.abspath(partition_lef),
    os.path.abspath("views/cpr_pll.lef"),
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
cell_layouts = {cell.name for cell in layout.each_cell() if cell.name.endswith(("_75t_R", "_75t_L", "_75t_SL"))}

# PARTITION
# The partition's standard cells are the ones already read. Its other cells (vias, register files) are copied under
# names of their own, since the top's vias can share a name and differ in shape.
partition = db.Layout()
partition.read(partition_gds)
source_top = partition.cell(partition_name)
layers = db.LayerMapping()
layers.create_full(layout, partition)

mapping = {source_top.cell_index(): layout.cell(partition_name).cell_index()}
copied = [source_top.cell_index()]
for index in source_top.called_cells():
    name = partition.cell(index).name
    if name in cell_layouts:
        mapping[index] = layout.cell(name).cell_index()
        continue
    new_name = f"{partition_name}_{name}" if layout.has_cell(name) else name
    mapping[index] = layout.add_cell(new_name)
    copied.append(index)

for index in copied:
    source = partition.cell(index)
    target = layout.cell(mapping[index])
    target.copy_shapes(source, layers)
    for instance in source.each_inst():
        array = instance.cell_inst.dup()
        array.cell_index = mapping[array.cell_index]
        target.insert(array)

# The PLL is a black box, and the platform's register files have no layout, so both stay as empty outlines.
merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(top_name).copy_tree(top)
empty = sorted(cell.name for cell in merged.each_cell() if cell.is_empty())
unexpected = [name for name in empty if name not in black_boxes and "fakeregfile_" not in name]
if unexpected:
    sys.exit(f"cells without layout: {' '.join(unexpected)}")
merged.write(gds_file)
print(f"wrote {gds_file}; without layout: {' '.join(empty)}")
