# GDS of the routed top, with the kit's cells and the partition's GDS merged in (klayout -zz -r)
#   -rd tech_file=LYT -rd lef_files="TECH.lef CELLS.lef MACROS.lef" -rd in_def=DEF
#   -rd cell_gds="A.gds B.gds" -rd design=TOP -rd out_gds=GDS

import re
import sys

import pya

# The memory is the kit's abstract alone, with no drawn layout, so its cell
# stays empty; sign-off takes it as a black box.
ALLOWED_EMPTY = re.compile(r"fakeregfile_.*")

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()

layout = pya.Layout()
layout.read(in_def, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"no cell {design} in {in_def}")

# Cells keep only their names from the LEF and take their layout from the
# GDS files; the vias made from the DEF stay.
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
missing = [name for name in empty if not ALLOWED_EMPTY.fullmatch(name)]
if missing:
    sys.exit(f"{len(missing)} cells have no layout, {missing[0]} first")
for name in empty:
    print(f"{name}: no layout, kept as an empty cell")

# A merge whose LEF was not found loses its signal vias with only a warning.
for name, number in (("V1", 21), ("V2", 25), ("V3", 35), ("V6", 65)):
    layer = merged.find_layer(number, 0)
    shapes = 0 if layer is None else sum(1 for _ in merged_top.begin_shapes_rec(layer))
    print(f"{name}: {shapes} shapes")
    if shapes == 0:
        sys.exit(f"no {name} shapes in the merged layout")

merged.write(out_gds)
print(f"wrote {out_gds}: {sum(1 for _ in merged.each_cell())} cells")
