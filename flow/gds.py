import os
import re
import sys

import pya

design = os.environ["DESIGN"]
def_file = os.environ["DEF_FILE"]
out_file = os.environ["GDS_FILE"]
platform = os.environ["PLATFORM_DIR"]
lef_files = os.environ["LEF_FILES"].split()
cell_gds = os.environ["CELL_GDS"].split()
empty_allowed = re.compile(os.environ.get("EMPTY_CELLS", "fakeram.*"))

# LAYERS

# The platform's technology gives the layer map. Its LEF paths would count from
# the DEF's folder, so the LEF files are named here with their full paths.
tech = pya.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]

layout = pya.Layout()
layout.dbu = tech.dbu
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"{def_file} holds no cell {design}")

# CELLS

# The DEF reader draws each standard cell and macro from its LEF. Those cells
# are emptied and take the kit's layouts instead, kept as instances; the vias
# stay as the DEF gave them.
masters = set()
for path in lef_files:
    with open(path) as lef:
        masters.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.M))
used = set()
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.name in masters:
        cell.clear()
        used.add(cell.name)

for path in cell_gds:
    layout.read(path)

missing = [name for name in sorted(used)
           if layout.cell(name).is_empty() and not empty_allowed.fullmatch(name)]
if missing:
    sys.exit(f"no layout for {len(missing)} cells, {missing[0]} first")

# PINS

# Port shapes come from the DEF on the pin datatype alone: each is drawn on the
# metal datatype too, so that a wire at the top meets metal there.
pin_datatype, drawn_datatype = 251, 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == pin_datatype:
        drawn = layout.layer(info.layer, drawn_datatype)
        top.shapes(drawn).insert(top.shapes(index))

# OUTPUT

# Only the design's own tree is written, without the library cells it does not
# use.
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)
writer = pya.SaveLayoutOptions()
writer.format = "GDS2"
writer.gds2_write_timestamps = False
result.write(out_file, writer)
print(f"{out_file}: {len(used)} cell masters, {len(missing)} without layout")
