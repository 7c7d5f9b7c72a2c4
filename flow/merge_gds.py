# GDS of the routed design with the kit's cell layouts

import re
import sys

import pya

variables = globals()
for name in ("in_def", "lefs", "gds", "tech", "top", "out"):
    if name not in variables:
        sys.exit(f"gds: -rd {name}=... is missing")
allow_empty = re.compile(variables.get("allow_empty") or "^$")

# Read the DEF with the LEFs named in full, because the technology file names its LEF relative to the DEF's folder.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(in_def, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"gds: {in_def} has no cell {top}")
print(f"gds: read {in_def}, {top_cell.child_instances()} instances")

# Empty the cells that came from the LEFs, keeping the vias, and fill them from the cell layouts.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds.split():
    layout.read(path)
    print(f"gds: merged {path}")

# Copy the design alone into the written layout.
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(top_cell)

errors = 0
for cell in result.each_cell():
    if cell.is_empty():
        if allow_empty.match(cell.name):
            print(f"gds: {cell.name} has no layout, as allowed")
        else:
            print(f"gds: ERROR {cell.name} has no layout")
            errors += 1
    elif cell.name != top and cell.parent_cells() == 0:
        print(f"gds: ERROR {cell.name} is placed nowhere")
        errors += 1
if errors:
    sys.exit(f"gds: {errors} errors, {out} not written")

result.write(out)
print(f"gds: wrote {out}, {sum(1 for _ in result.each_cell())} cells")
