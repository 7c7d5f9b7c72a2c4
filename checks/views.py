#!/usr/bin/env python3
"""Abstract of the block against its final layout"""

import argparse
import re
import sys

# A pin shape may sit at most half a track of M4 and M5 (0.048 um) from its place in the layout.
PIN_TOLERANCE = 0.024
ROUTING_LAYER = re.compile(r"^M\d+$")
# M8 and M9 carry the supply straps alone, which are the block's VDD and VSS pins. The abstract leaves them and the
# cuts between M7, M8 and M9 open, so that the top can run its own straps over the pins. Each cut layer must lie
# under the pins of its net on the metal layers named for it.
SUPPLY_LAYERS = ("M8", "M9")
SUPPLY_CUTS = {"V7": ("M8",), "V8": ("M8", "M9")}
OPEN_LAYERS = SUPPLY_LAYERS + tuple(SUPPLY_CUTS)
SUPPLY_USES = ("POWER", "GROUND")
WIRE_STARTS = ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD")
ORIENTS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "W": lambda x, y: (-y, x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
    "FW": lambda x, y: (-y, -x),
}

failures = []


def fail(text):
    failures.append(text)
    print(f"views: FAIL {text}")


def stop(text):
    print(f"views: FAIL {text}")
    sys.exit(1)


def box(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return (min(xs), min(ys), max(xs), max(ys))


# LEF

def read_lef(path):
    """Return the macro's name, class, size, pins and obstructions, stopping on any line it does not know."""
    macro = {"pins": {}, "obstructions": {}, "origin": (0.0, 0.0)}
    with open(path) as handle:
        lines = [line.split("#", 1)[0].strip() for line in handle]
    pin = None
    shapes = None
    layer = None
    section = None
    for number, line in enumerate(lines, 1):
        if not line:
            continue
        words = line.rstrip(";").split()
        keyword = words[0]
        where = f"{path}:{number}"
        if section == "units":
            if keyword == "DATABASE" and words[1] == "MICRONS":
                continue
            if line == "END UNITS":
                section = None
                continue
            stop(f"{where} is not understood in UNITS: {line}")
        if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "FOREIGN", "SYMMETRY", "SITE"):
            continue
        if keyword == "UNITS":
            section = "units"
        elif keyword == "MACRO":
            if "name" in macro:
                stop(f"{where} starts a second macro {words[1]}")
            macro["name"] = words[1]
        elif keyword == "CLASS":
            macro["class"] = " ".join(words[1:])
        elif keyword == "ORIGIN":
            macro["origin"] = (float(words[1]), float(words[2]))
        elif keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
            macro["size"] = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin = {"name": words[1], "shapes": []}
            macro["pins"][words[1]] = pin
            shapes = pin["shapes"]
        elif keyword in ("DIRECTION", "USE", "SHAPE") and pin is not None:
            pin[keyword.lower()] = words[1]
        elif keyword == "PORT" or line == "END":
            continue
        elif keyword == "OBS":
            pin = None
            shapes = None
            section = "obs"
        elif keyword == "LAYER":
            layer = words[1]
            if section == "obs":
                shapes = macro["obstructions"].setdefault(layer, [])
        elif keyword == "RECT" and shapes is not None and len(words) == 5:
            x1, y1, x2, y2 = map(float, words[1:])
            shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
        elif keyword == "END" and len(words) == 2:
            if pin is not None and words[1] == pin["name"]:
                pin = None
                shapes = None
            elif words[1] == macro.get("name"):
                section = "done"
            elif words[1] == "LIBRARY":
                continue
            else:
                stop(f"{where} ends {words[1]}, which is not open")
        else:
            stop(f"{where} is not understood: {line}")
    for field in ("name", "class", "size"):
        if field not in macro:
            stop(f"{path} has no macro {field}")
    return macro


# DEF

def read_def(path, tech_vias):
    """Return the die, the pins with their shapes in microns, the extent of the wiring on each layer, the supply
    shapes on the open layers in database units, and the open layers that the signal nets use."""
    layout = {"pins": {}, "wiring": {}, "vias": {}, "supply": [], "signal": {}}
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = layout["scale"] = float(line.split()[3])
                for name, shapes in tech_vias.items():
                    layout["vias"][name] = {layer: [tuple(round(value * scale) for value in rect) for rect in rects]
                                            for layer, rects in shapes.items()}
            elif line.startswith("DIEAREA"):
                numbers = [float(word) for word in re.findall(r"-?\d+(?:\.\d+)?", line)]
                if len(numbers) != 4:
                    stop(f"{path}: the die is not a rectangle: {line.strip()}")
                layout["die"] = numbers
            elif line.startswith("VIAS "):
                read_vias(handle, layout["vias"], path)
            elif line.startswith("PINS "):
                read_pins(handle, layout["pins"], path)
            elif line.startswith("SPECIALNETS "):
                read_wiring(handle, layout, path, special=True)
            elif line.startswith("NETS "):
                read_wiring(handle, layout, path, special=False)
    for field in ("scale", "die"):
        if field not in layout:
            stop(f"{path} has no {field}")
    if not layout["pins"]:
        stop(f"{path} has no pins")
    if not layout["wiring"]:
        stop(f"{path} has no wiring")
    scale = layout["scale"]
    layout["origin"] = tuple(layout["die"][:2])
    layout["die"] = [value / scale for value in layout["die"]]
    for pin in layout["pins"].values():
        pin["shapes"] = [(layer, tuple(value / scale for value in rect)) for layer, rect in pin["shapes"]]
    layout["wiring"] = {layer: tuple(value / scale for value in extent) for layer, extent in layout["wiring"].items()}
    return layout


def read_tech_vias(path):
    """Return the shapes of each fixed via of the technology in microns."""
    vias = {}
    name = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] == "VIA" and len(words) >= 2:
                name = words[1]
                vias[name] = {}
            elif name is not None and words[0] == "LAYER":
                layer = words[1]
                vias[name].setdefault(layer, [])
            elif name is not None and words[0] == "RECT" and len(words) >= 5:
                x1, y1, x2, y2 = map(float, words[1:5])
                vias[name][layer].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif name is not None and words[0] == "END" and words[1:] == [name]:
                name = None
    if not vias:
        stop(f"{path} defines no vias")
    return vias


def read_vias(handle, vias, path):
    """Take the shapes of each via of the layout on its layers, around the via's place."""
    text = []
    for line in handle:
        if line.startswith("END VIAS"):
            break
        text.append(line)
    else:
        stop(f"{path}: VIAS has no end")
    for statement in " ".join(text).split(";"):
        words = statement.replace("(", " ").replace(")", " ").split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            stop(f"{path}: a via statement does not start with its name: {statement.strip()[:80]}")
        name = words[1]
        fields = {}
        shapes = {}
        index = 2
        while index < len(words):
            if words[index] != "+" or index + 1 >= len(words):
                stop(f"{path}: via {name} has an unexpected word {words[index]}")
            field = words[index + 1]
            if field == "RECT":
                layer = words[index + 2]
                x1, y1, x2, y2 = map(int, words[index + 3:index + 7])
                shapes.setdefault(layer, []).append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                index += 7
            elif field in ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET",
                           "PATTERN"):
                count = {"VIARULE": 1, "PATTERN": 1, "LAYERS": 3, "ENCLOSURE": 4, "OFFSET": 4}.get(field, 2)
                fields[field] = words[index + 2:index + 2 + count]
                index += 2 + count
            else:
                stop(f"{path}: via {name} has a field this check does not read: {field}")
        if "VIARULE" in fields:
            shapes = generated_via(name, fields, path)
        if not shapes:
            stop(f"{path}: via {name} has no shapes")
        vias[name] = shapes


def generated_via(name, fields, path):
    """Return the metal and the extent of the cut array of a via made from a via rule."""
    for field in ("CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE"):
        if field not in fields:
            stop(f"{path}: via {name} has a rule but no {field}")
    cut_x, cut_y = map(int, fields["CUTSIZE"])
    space_x, space_y = map(int, fields["CUTSPACING"])
    rows, columns = map(int, fields.get("ROWCOL", ["1", "1"]))
    bottom_x, bottom_y, top_x, top_y = map(int, fields["ENCLOSURE"])
    origin_x, origin_y = map(int, fields.get("ORIGIN", ["0", "0"]))
    offsets = list(map(int, fields.get("OFFSET", ["0", "0", "0", "0"])))
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2
    bottom, cut, top = fields["LAYERS"]

    def around(grow_x, grow_y, shift_x, shift_y):
        x = origin_x + shift_x
        y = origin_y + shift_y
        return [(x - half_x - grow_x, y - half_y - grow_y, x + half_x + grow_x, y + half_y + grow_y)]

    return {
        bottom: around(bottom_x, bottom_y, offsets[0], offsets[1]),
        cut: around(0, 0, 0, 0),
        top: around(top_x, top_y, offsets[2], offsets[3]),
    }


def read_pins(handle, pins, path):
    text = []
    for line in handle:
        if line.startswith("END PINS"):
            break
        text.append(line)
    else:
        stop(f"{path}: PINS has no end")
    for statement in " ".join(text).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            stop(f"{path}: a pin statement does not start with its name: {statement.strip()[:80]}")
        pin = {"name": words[1], "shapes": []}
        pending = []
        index = 2
        while index < len(words):
            word = words[index]
            if word == "+" and index + 1 < len(words):
                field = words[index + 1]
                if field in ("DIRECTION", "USE", "NET"):
                    pin[field.lower()] = words[index + 2]
                    index += 3
                elif field == "LAYER":
                    numbers = [int(value) for value in words[index + 3:index + 11] if value not in "()"]
                    if len(numbers) != 4:
                        stop(f"{path}: pin {pin['name']} has a layer shape that is not a rectangle")
                    pending.append((words[index + 2], numbers))
                    index += 11
                elif field in ("PLACED", "FIXED", "COVER"):
                    x, y = int(words[index + 3]), int(words[index + 4])
                    turn = ORIENTS.get(words[index + 6])
                    if turn is None:
                        stop(f"{path}: pin {pin['name']} has an unknown orientation {words[index + 6]}")
                    for layer, (x1, y1, x2, y2) in pending:
                        corners = [turn(x1, y1), turn(x2, y2)]
                        pin["shapes"].append((layer, (
                            x + min(c[0] for c in corners), y + min(c[1] for c in corners),
                            x + max(c[0] for c in corners), y + max(c[1] for c in corners))))
                    pending = []
                    index += 7
                elif field in ("PORT", "SPECIAL"):
                    index += 2
                else:
                    stop(f"{path}: pin {pin['name']} has a field this check does not read: {field}")
            else:
                stop(f"{path}: pin {pin['name']} has an unexpected word {word}")
        if pending:
            stop(f"{path}: pin {pin['name']} has shapes without a place")
        pins[pin["name"]] = pin


def read_wiring(handle, layout, path, special):
    """Grow each layer's extent by the points of the routed wires, patches included. Keep the special wiring on the
    open layers as shapes, and count the signal wiring there."""
    net = None
    use = "SIGNAL"
    element = None
    elements = []
    for line in handle:
        if line.startswith("END "):
            break
        words = line.replace("(", " ( ").replace(")", " ) ").split()
        index = 0
        while index < len(words):
            word = words[index]
            if word == "-" and element is None and index + 1 < len(words):
                net = words[index + 1]
                use = "SIGNAL"
                index += 1
            elif word == "USE" and index > 0 and words[index - 1] == "+":
                use = words[index + 1]
                index += 1
            elif word in WIRE_STARTS:
                element = {"layer": None, "width": None, "points": [], "vias": [], "net": net}
                elements.append(element)
            elif element is not None and element["layer"] is None:
                element["layer"] = word
            elif element is not None and word == "(":
                end = words.index(")", index)
                values = words[index + 1:end]
                if index > 0 and words[index - 1] == "RECT" and len(values) == 4:
                    x, y = element["points"][-1][:2]
                    x1, y1, x2, y2 = map(int, values)
                    element["patches"] = element.get("patches", []) + [(x + x1, y + y1, x + x2, y + y2)]
                elif len(values) in (2, 3):
                    last = element["points"][-1] if element["points"] else (0, 0)
                    x = last[0] if values[0] == "*" else int(values[0])
                    y = last[1] if values[1] == "*" else int(values[1])
                    extension = int(values[2]) if len(values) == 3 and values[2] != "*" else 0
                    element["points"].append((x, y, extension))
                else:
                    stop(f"{path}: net {net} has a point this check does not read: ( {' '.join(values)} )")
                index = end
            elif element is not None and word == ";":
                for item in elements:
                    item["use"] = use
                    finish_element(item, layout, path, special)
                elements = []
                element = None
            elif element is not None and special and element["width"] is None and word.isdigit():
                element["width"] = int(word)
            elif element is not None and index > 0 and words[index - 1] == ")":
                if word in ("RECT", "+", "NEW", "MASK", "VIRTUAL"):
                    index += 1
                    continue
                element["vias"].append((word, element["points"][-1] if element["points"] else None))
            index += 1
    else:
        stop(f"{path}: a wiring section has no end")
    if elements:
        stop(f"{path}: net {net} has no end")


def finish_element(element, layout, path, special):
    """Take one routed piece of a net into the extents, and on the open layers into the supply shapes or the signal
    count."""
    layer = element["layer"]
    points = element["points"]
    patches = element.get("patches", [])
    for x, y, _ in points:
        grow(layout["wiring"], layer, x, y)
    for x1, y1, x2, y2 in patches:
        grow(layout["wiring"], layer, x1, y1)
        grow(layout["wiring"], layer, x2, y2)
    vias = []
    for name, place in element["vias"]:
        via = layout["vias"].get(name)
        if via is None:
            stop(f"{path}: net {element['net']} uses a via {name} that neither the layout nor the technology defines")
        if place is None:
            stop(f"{path}: net {element['net']} has the via {name} without a place")
        vias.append((via, place))

    # Count the signal wiring on the open layers.
    supply = special and element["use"] in SUPPLY_USES
    if not supply:
        for shape_layer in [layer] + [name for via, _ in vias for name in via]:
            if shape_layer in OPEN_LAYERS:
                layout["signal"][shape_layer] = layout["signal"].get(shape_layer, 0) + 1
        return

    # Keep the supply shapes there, wires with flush ends unless a point extends them.
    shapes = []
    half = (element["width"] or 0) / 2
    for (xa, ya, ea), (xb, yb, eb) in zip(points, points[1:]):
        low, high = (ea, eb) if (xa, ya) <= (xb, yb) else (eb, ea)
        if ya == yb:
            shapes.append((layer, (min(xa, xb) - low, ya - half, max(xa, xb) + high, ya + half)))
        elif xa == xb:
            shapes.append((layer, (xa - half, min(ya, yb) - low, xa + half, max(ya, yb) + high)))
        else:
            stop(f"{path}: net {element['net']} has a diagonal wire on {layer}")
    shapes += [(layer, rect) for rect in patches]
    for via, (x, y, _) in vias:
        for via_layer, rects in via.items():
            shapes += [(via_layer, (x + x1, y + y1, x + x2, y + y2)) for x1, y1, x2, y2 in rects]
    layout["supply"] += [(element["net"], shape_layer, rect) for shape_layer, rect in shapes
                         if shape_layer in OPEN_LAYERS]


def grow(wiring, layer, x, y):
    extent = wiring.get(layer)
    if extent is None:
        wiring[layer] = [x, y, x, y]
    else:
        extent[0] = min(extent[0], x)
        extent[1] = min(extent[1], y)
        extent[2] = max(extent[2], x)
        extent[3] = max(extent[3], y)


# checks

def near(first, second):
    return all(abs(a - b) <= PIN_TOLERANCE + 1e-9 for a, b in zip(first, second))


def check(macro, layout, lef_path):
    die = layout["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    size = macro["size"]
    outline = (0.0, 0.0, size[0], size[1])
    print(f"views: abstract {macro['name']} {size[0]:.3f} x {size[1]:.3f} um, layout die {width:.3f} x {height:.3f} um")

    # Compare the outline, its origin and the class.
    if abs(size[0] - width) > 1e-6 or abs(size[1] - height) > 1e-6:
        fail(f"the abstract's outline {size[0]:.3f} x {size[1]:.3f} um is not the die {width:.3f} x {height:.3f} um")
    if macro["origin"] != (0.0, 0.0):
        fail(f"the abstract's origin {macro['origin']} is not its lower left corner")
    if not macro["class"].startswith("BLOCK"):
        fail(f"the abstract's class is {macro['class']}, not BLOCK")

    # Find every pin of the layout in the abstract, with the same kind, layer and place.
    lef_pins = macro["pins"]
    def_pins = layout["pins"]
    for name in sorted(set(def_pins) - set(lef_pins)):
        fail(f"pin {name} of the layout is missing from the abstract")
    for name in sorted(set(lef_pins) - set(def_pins)):
        fail(f"pin {name} of the abstract is not in the layout")
    moved = 0
    for name in sorted(set(def_pins) & set(lef_pins)):
        layout_pin, abstract_pin = def_pins[name], lef_pins[name]
        for field, default in (("direction", None), ("use", "SIGNAL")):
            expected = layout_pin.get(field, default)
            found = abstract_pin.get(field, default)
            if found != expected:
                fail(f"pin {name} has {field} {found} in the abstract and {expected} in the layout")
        shifted = [(layer, (x1 - die[0], y1 - die[1], x2 - die[0], y2 - die[1]))
                   for layer, (x1, y1, x2, y2) in layout_pin["shapes"]]
        unmatched = list(abstract_pin["shapes"])
        for layer, rect in shifted:
            match = next((shape for shape in unmatched if shape[0] == layer and near(shape[1], rect)), None)
            if match is None:
                moved += 1
                if moved <= 10:
                    fail(f"pin {name} has no shape on {layer} within {PIN_TOLERANCE} um of "
                         f"({rect[0]:.3f}, {rect[1]:.3f}) ({rect[2]:.3f}, {rect[3]:.3f})")
                continue
            unmatched.remove(match)
        for layer, rect in unmatched:
            fail(f"pin {name} has a shape on {layer} at ({rect[0]:.3f}, {rect[1]:.3f}) that the layout lacks")
    if moved > 10:
        fail(f"{moved} pin shapes in all are missing or moved")

    # Signal pins must reach the outline, so that the top can reach them.
    inside = sorted({name for name, pin in lef_pins.items() if pin.get("use", "SIGNAL") == "SIGNAL"
                     for layer, (x1, y1, x2, y2) in pin["shapes"]
                     if not (x1 <= outline[0] or y1 <= outline[1] or x2 >= outline[2] or y2 >= outline[3])})
    if inside:
        fail(f"{len(inside)} signal pins do not reach the outline, {' '.join(inside[:4])} among them")

    # Nothing may stand outside the outline.
    shapes = [(f"pin {name}", layer, rect) for name, pin in lef_pins.items() for layer, rect in pin["shapes"]]
    shapes += [("obstruction", layer, rect) for items in macro["obstructions"].values() for layer, rect in items]
    for owner, layer, (x1, y1, x2, y2) in shapes:
        if x1 < outline[0] - 1e-6 or y1 < outline[1] - 1e-6 or x2 > outline[2] + 1e-6 or y2 > outline[3] + 1e-6:
            fail(f"{owner} on {layer} reaches outside the outline to ({x1:.3f}, {y1:.3f}) ({x2:.3f}, {y2:.3f})")

    # Obstruct every routing layer below the supply layers that the wiring uses, as far as the wiring reaches.
    used = sorted((layer for layer in layout["wiring"] if ROUTING_LAYER.match(layer)), key=lambda name: int(name[1:]))
    if not used:
        fail("the layout's wiring uses no routing layer")
    for layer in used:
        if layer in SUPPLY_LAYERS:
            continue
        items = macro["obstructions"].get(layer, [])
        extent = layout["wiring"][layer]
        wiring = (extent[0] - die[0], extent[1] - die[1], extent[2] - die[0], extent[3] - die[1])
        if not items:
            fail(f"the abstract has no obstruction on {layer}, which the wiring uses")
            continue
        reach = box([(x, y) for _, (x1, y1, x2, y2) in items for x, y in ((x1, y1), (x2, y2))])
        covered = sum((x2 - x1) * (y2 - y1) for _, (x1, y1, x2, y2) in items) / (width * height)
        print(f"views: {layer} wiring from ({wiring[0]:.2f}, {wiring[1]:.2f}) to ({wiring[2]:.2f}, {wiring[3]:.2f}),"
              f" obstruction {len(items)} shapes over {covered:.0%} of the die")
        if reach[0] > wiring[0] or reach[1] > wiring[1] or reach[2] < wiring[2] or reach[3] < wiring[3]:
            fail(f"the obstruction on {layer} does not reach all the wiring on it")

    check_supply(macro, layout)

    signal = sum(1 for pin in lef_pins.values() if pin.get("use", "SIGNAL") == "SIGNAL")
    print(f"views: {signal} signal and {len(lef_pins) - signal} supply pins, routing layers {' '.join(used)}")
    if failures:
        print(f"views: FAIL {lef_path}, {len(failures)} fault{'s' if len(failures) > 1 else ''}")
        return 1
    print(f"views: PASS {lef_path} matches the layout")
    return 0


def covered(rect, pieces):
    """Tell whether the pieces together cover the rectangle, cell by cell of the grid of their edges."""
    x1, y1, x2, y2 = rect
    pieces = [piece for piece in pieces if piece[0] < x2 and piece[2] > x1 and piece[1] < y2 and piece[3] > y1]
    xs = sorted({x1, x2} | {min(max(value, x1), x2) for piece in pieces for value in (piece[0], piece[2])})
    ys = sorted({y1, y2} | {min(max(value, y1), y2) for piece in pieces for value in (piece[1], piece[3])})
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            x, y = (left + right) / 2, (bottom + top) / 2
            if not any(p[0] <= x <= p[2] and p[1] <= y <= p[3] for p in pieces):
                return False
    return True


def check_supply(macro, layout):
    """Check that M8, M9 and the cuts between them and M7 hold the supply pins alone and are left open."""
    scale = layout["scale"]
    origin = layout["origin"]

    # Take the pin shapes of each supply net into the layout's units.
    pins = {}
    for name, pin in layout["pins"].items():
        if name not in macro["pins"]:
            continue
        net = pin.get("net", name)
        for layer, (x1, y1, x2, y2) in macro["pins"][name]["shapes"]:
            pins.setdefault((net, layer), []).append((
                round(x1 * scale + origin[0]), round(y1 * scale + origin[1]),
                round(x2 * scale + origin[0]), round(y2 * scale + origin[1])))

    # Allow nothing but supply wiring there.
    for layer in OPEN_LAYERS:
        count = layout["signal"].get(layer, 0)
        if count:
            fail(f"{count} wires or vias of signal nets are on {layer}, which the abstract leaves open")

    # Find every supply shape of the layout on M8 and M9 within a pin of its net, and every cut under the pins.
    for layer in OPEN_LAYERS:
        shapes = [(net, rect) for net, shape_layer, rect in layout["supply"] if shape_layer == layer]
        if not shapes:
            continue
        metals = SUPPLY_CUTS.get(layer, (layer,))
        outside = [(net, rect) for net, rect in shapes
                   if not all(covered(rect, pins.get((net, metal), [])) for metal in metals)]
        nets = " ".join(sorted({net for net, _ in shapes}))
        kind = "cut arrays" if layer in SUPPLY_CUTS else "shapes"
        print(f"views: {layer} holds {len(shapes)} supply {kind} of {nets}, "
              f"{len(shapes) - len(outside)} of them within the pins of their net on {' '.join(metals)}")
        for net, (x1, y1, x2, y2) in outside[:5]:
            fail(f"{net} on {layer} from ({(x1 - origin[0]) / scale:.3f}, {(y1 - origin[1]) / scale:.3f}) to "
                 f"({(x2 - origin[0]) / scale:.3f}, {(y2 - origin[1]) / scale:.3f}) is not within a pin of {net} on "
                 f"{' '.join(metals)}")
        if len(outside) > 5:
            fail(f"{len(outside)} supply {kind} on {layer} in all are not within the pins of their net")

    # Leave the supply layers open, so that the top can join the pins with its own straps.
    for layer in OPEN_LAYERS:
        items = macro["obstructions"].get(layer, [])
        if items:
            fail(f"the abstract obstructs {layer}, where the top must join the supply pins")
        elif layer in SUPPLY_LAYERS:
            print(f"views: {layer} has no obstruction in the abstract")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract of the block")
    parser.add_argument("--def", dest="layout", required=True, help="final layout")
    parser.add_argument("--tech", required=True, help="technology LEF with the vias of the routing")
    arguments = parser.parse_args()
    try:
        macro = read_lef(arguments.lef)
        layout = read_def(arguments.layout, read_tech_vias(arguments.tech))
    except (OSError, ValueError, IndexError) as error:
        stop(f"cannot read the views: {error}")
    return check(macro, layout, arguments.lef)


if __name__ == "__main__":
    sys.exit(main())
