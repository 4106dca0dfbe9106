# -----------------------------------------------------------------------------
# gds_merge.py
# Streams the final DEF with the kit's cell layouts
# -----------------------------------------------------------------------------
import sys

import pya

# ---- Settings ---------------------------------------------------------------
# Pins of the DEF stream to datatype 16 only. The top's pin shapes are copied
# to drawing (20) as well, or the wires that end on them stop short in the
# checks that read drawing alone.
PIN_DATATYPE     = 16
DRAWING_DATATYPE = 20
METAL_LAYERS     = (67, 68, 69, 70, 71, 72)

# The file names come from KLayout's -rd options.
try:
    tech_file = tech
    lef_files = lefs.split()
    gds_files = gds.split()
    def_file  = layout_def
    top_name  = top
    out_file  = out
except NameError as missing:
    sys.exit(f"gds_merge: {missing}")

# ---- DEF --------------------------------------------------------------------
# The LEF files are named with their full paths, because the technology's
# own list counts from the folder of the DEF and loses the vias elsewhere.
tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

# Placement blockages and regions would stream to a made-up layer.
options.lefdef_config.produce_placement_blockages = False
options.lefdef_config.produce_regions = False

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top_name)
if top_cell is None:
    sys.exit(f"gds_merge: no cell {top_name} in {def_file}")

for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_") \
            and not cell.name.endswith("_DEF_FILL"):
        cell.clear()

# ---- Cell layouts -----------------------------------------------------------
for path in gds_files:
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top_name)
merged_top.copy_tree(layout.cell(top_name))

empty = [cell.name for cell in merged.each_cell() if cell.is_empty() and cell.name != top_name]
if empty:
    sys.exit(f"gds_merge: {len(empty)} cells have no layout, such as {empty[:5]}")

# ---- Pins -------------------------------------------------------------------
copied = 0
for layer in METAL_LAYERS:
    source = merged.find_layer(layer, PIN_DATATYPE)
    if source is None:
        continue
    target = merged.layer(layer, DRAWING_DATATYPE)
    shapes = merged_top.shapes(source)
    copied += shapes.size()
    merged_top.shapes(target).insert(shapes)

merged.write(out_file)
print(f"gds_merge: {sum(1 for _ in merged.each_cell())} cells, {copied} pin shapes copied to drawing, wrote {out_file}")
