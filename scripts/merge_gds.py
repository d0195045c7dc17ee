# Merge a routed DEF with the cell layouts into one GDS
# Run as klayout -zz -r scripts/merge_gds.py -rd def=... -rd top=... -rd out=...
# -rd tech=LYT -rd lefs="..." -rd cells="..."

import sys

import pya

names = {key: globals()[key] for key in ("def", "top", "out", "tech", "lefs", "cells")}
technology = pya.Technology()
technology.load(names["tech"])
options = technology.load_layout_options

# Name the LEF files by full path, because the kit's .lyt counts its own from
# the DEF's folder and would lose the vias without an error.
options.lefdef_config.lef_files = names["lefs"].split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(names["def"], options)
top = layout.cell(names["top"])
print(f"merge: read {names['def']}, {layout.cells()} cells")

# Replace the cells' abstracts by their layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for gds in names["cells"].split():
    layout.read(gds)
    print(f"merge: read {gds}")

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(names["top"]).copy_tree(top)

errors = 0
for cell in merged.each_cell():
    if cell.name == names["top"]:
        continue
    if cell.is_empty():
        print(f"merge: ERROR cell {cell.name} has no layout")
        errors += 1
    elif cell.parent_cells() == 0:
        print(f"merge: ERROR cell {cell.name} is not placed")
        errors += 1

merged.write(names["out"])
print(f"merge: wrote {names['out']}, {errors} errors")
sys.exit(1 if errors else 0)
