# GDS of a routed DEF with every cell's layout merged in, run by KLayout

import sys

import pya

# The platform's technology file, with the LEF paths given in full, so the
# DEF's vias are found wherever the merge is run from.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()

layout = pya.Layout()
layout.read(in_def, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"no cell {design} in {in_def}")

# Cells keep only their names from the LEF, and take their drawn layout
# from the kit's GDS. Vias made from the DEF stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in cell_gds.split():
    layout.read(gds)

merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(design)
merged_top.copy_tree(top)

empty = [cell.name for cell in merged.each_cell() if cell.is_empty()]
if empty:
    sys.exit(f"{len(empty)} cells have no layout, {empty[0]} first")

# A merge whose LEF was not found loses its signal vias with only a warning.
for name, number in (("V1", 21), ("V2", 25), ("V3", 35)):
    layer = merged.find_layer(number, 0)
    shapes = 0 if layer is None else sum(1 for _ in merged_top.begin_shapes_rec(layer))
    print(f"{name}: {shapes} shapes")
    if shapes == 0:
        sys.exit(f"no {name} shapes in the merged layout")

merged.write(out_gds)
print(f"wrote {out_gds}: {sum(1 for _ in merged.each_cell())} cells")
