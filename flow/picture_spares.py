# Routed layout picture with the spare islands marked

import sys

import pya

variables = globals()
for name in ("gds", "spares", "def_file", "top", "out"):
    if name not in variables:
        sys.exit(f"picture: -rd {name}=... is missing")

# island boxes from the spare list, in um
boxes = {}
with open(spares) as handle:
    for line in handle:
        fields = line.split()
        if not fields or fields[0] != "cell":
            continue
        island = fields[1].split("_")[1]
        x, y = float(fields[3]), float(fields[4])
        lx, ly, ux, uy = boxes.get(island, (x, y, x, y))
        boxes[island] = (min(lx, x), min(ly, y), max(ux, x + 1.35), max(uy, y + 0.27))
if not boxes:
    sys.exit(f"picture: {spares} lists no spare cell")

# macro outlines from the DEF, because the memories have no layout in the GDS
sizes = {"fakeregfile_64x64": (8.36, 28.0), "fakeregfile_128x64": (8.36, 33.6)}
macros = []
with open(def_file) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) > 8 and fields[0] == "-" and fields[2] in sizes and "(" in fields:
            at = fields.index("(")
            width, height = sizes[fields[2]]
            x, y = int(fields[at + 1]) / 1000.0, int(fields[at + 2]) / 1000.0
            macros.append((x, y, x + width, y + height))
if len(macros) != 8:
    sys.exit(f"picture: {def_file} places {len(macros)} memories, not 8")

layout = pya.Layout()
layout.read(gds)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"picture: {gds} has no cell {top}")

# Mark each island with a frame 1.5 um wider than its cells, on a layer of its own.
marks = layout.layer(pya.LayerInfo(10000, 0, "spare islands"))
for lx, ly, ux, uy in boxes.values():
    box = pya.DBox(lx - 1.5, ly - 1.5, ux + 1.5, uy + 1.5)
    outer = pya.Region(box.to_itype(layout.dbu))
    inner = pya.Region(box.enlarged(-0.6, -0.6).to_itype(layout.dbu))
    top_cell.shapes(marks).insert(outer - inner)

outlines = layout.layer(pya.LayerInfo(10001, 0, "memories"))
for lx, ly, ux, uy in macros:
    top_cell.shapes(outlines).insert(pya.DBox(lx, ly, ux, uy))

view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
view.active_cellview_index = index
view.select_cell(top_cell.cell_index(), index)
view.max_hier()
view.add_missing_layers()

# Show the signal layers faintly, with the power straps and cell layers hidden, and the marks on top.
colours = {19: 0x303030, 20: 0x203860, 30: 0x204020, 40: 0x402858, 50: 0x404020, 60: 0x203840, 70: 0x402020,
           10000: 0xffff00, 10001: 0x909090}
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current().dup()
    number = properties.source_layer
    datatype = properties.source_datatype
    properties.visible = number in colours and datatype == 0
    if properties.visible:
        properties.fill_color = colours[number]
        properties.frame_color = colours[number]
        if number >= 10000:
            properties.dither_pattern = 0 if number == 10000 else 1
    view.set_layer_properties(iterator, properties)
    iterator.next()

view.zoom_box(top_cell.dbbox().enlarged(2, 2))
view.save_image(out, 1200, 800)
print(f"picture: {out} with {len(boxes)} spare islands marked")
