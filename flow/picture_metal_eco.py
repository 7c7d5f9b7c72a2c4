# Metal-only ECO picture with the used spares and the rerouted nets marked

import json
import re
import sys

import pya

variables = globals()
for name in ("gds", "def_file", "changed", "top", "out"):
    if name not in variables:
        sys.exit(f"picture: -rd {name}=... is missing")
used_file = variables.get("used", "")
zoom_out = variables.get("zoom", "")

with open(changed) as handle:
    nets = {line.strip() for line in handle if line.strip() and not line.startswith("#")}
if not nets:
    sys.exit(f"picture: {changed} names no net")

# Take the used spares from the patch ("gates", each with its "spare"), or from a spare list that marks them.
used_names = set()
if used_file.endswith(".json"):
    with open(used_file) as handle:
        used_names = {gate["spare"] for gate in json.load(handle).get("gates", [])}
elif used_file:
    with open(used_file) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) > 1 and fields[0] == "used":
                used_names.add(fields[1])
            elif len(fields) > 1 and fields[0] == "cell" and "used" in fields[2:]:
                used_names.add(fields[1])
    if not used_names:
        sys.exit(f"picture: {used_file} marks no used spare")
else:
    print("picture: no patch or spare list given, so no used spare is marked")

# places of the used spares and outlines of the memories, from the DEF
sizes = {"fakeregfile_64x64": (8.36, 28.0), "fakeregfile_128x64": (8.36, 33.6)}
macros = []
spares = {}
placed = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)")
with open(def_file) as handle:
    for line in handle:
        if line.startswith("END COMPONENTS"):
            break
        match = placed.match(line)
        if not match:
            continue
        name, master = match.group(1), match.group(2)
        x, y = int(match.group(3)) / 1000.0, int(match.group(4)) / 1000.0
        if master in sizes:
            width, height = sizes[master]
            macros.append((x, y, x + width, y + height))
        elif name in used_names:
            spares[name] = (master, x, y)
missing = sorted(used_names - set(spares))
if missing:
    sys.exit(f"picture: {def_file} does not place {' '.join(missing)}")
if len(macros) != 8:
    sys.exit(f"picture: {def_file} places {len(macros)} memories, not 8")

layout = pya.Layout()
layout.read(gds)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"picture: {gds} has no cell {top}")

# mark layers, drawn in the order of their numbers, the spares last
routes = layout.layer(pya.LayerInfo(10000, 0, "rerouted nets"))
marks = layout.layer(pya.LayerInfo(10002, 0, "used spares"))
outlines = layout.layer(pya.LayerInfo(10001, 0, "memories"))

# Widen each wire of a changed net into a band, since the wires are too thin to see whole.
band = 0.1
found = set()
extent = pya.DBox()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 0 or not 19 <= info.layer <= 90:
        continue
    for shape in top_cell.shapes(index).each():
        if not shape.prop_id:
            continue
        net = dict(layout.properties(shape.prop_id)).get(1)
        if net in nets:
            found.add(net)
            box = shape.dbbox().enlarged(band, band)
            top_cell.shapes(routes).insert(box)
            extent += box
missing = sorted(nets - found)
if missing:
    print(f"picture: no wire drawn for {len(missing)} changed nets: {' '.join(missing[:10])}")

# Frame each used spare 0.8 um outside its cell.
for name, (master, x, y) in sorted(spares.items()):
    cell = layout.cell(master)
    width, height = (cell.dbbox().width(), cell.dbbox().height()) if cell is not None else (1.0, 0.27)
    box = pya.DBox(x - 0.8, y - 0.8, x + width + 0.8, y + height + 0.8)
    outer = pya.Region(box.to_itype(layout.dbu))
    inner = pya.Region(box.enlarged(-0.4, -0.4).to_itype(layout.dbu))
    top_cell.shapes(marks).insert(outer - inner)
    extent += box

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
           10000: 0x00ffff, 10001: 0x909090, 10002: 0xffff00}
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current().dup()
    number = properties.source_layer
    properties.visible = number in colours and properties.source_datatype == 0
    if properties.visible:
        properties.fill_color = colours[number]
        properties.frame_color = colours[number]
        if number >= 10000:
            properties.dither_pattern = 1 if number == 10001 else 0
    view.set_layer_properties(iterator, properties)
    iterator.next()

view.zoom_box(top_cell.dbbox().enlarged(2, 2))
view.save_image(out, 1200, 800)
print(f"picture: {out} with {len(spares)} used spares and {len(found)} rerouted nets marked")

# Zoom on the marks, with a margin of 5 um, for a second picture.
if zoom_out and not extent.empty():
    window = extent.enlarged(5, 5)
    scale = max(window.width() / 1200, window.height() / 800)
    centre = window.center()
    view.zoom_box(pya.DBox(centre.x - 600 * scale, centre.y - 400 * scale, centre.x + 600 * scale, centre.y + 400 * scale))
    view.save_image(zoom_out, 1200, 800)
    print(f"picture: {zoom_out}, {window.width():.1f} x {window.height():.1f} um round the marks")
