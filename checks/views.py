#!/usr/bin/env python3
"""Abstract of the block against its final layout"""

import argparse
import re
import sys

# A pin shape may sit at most half a track of M4 and M5 (0.048 um) from its place in the layout.
PIN_TOLERANCE = 0.024
ROUTING_LAYER = re.compile(r"^M\d+$")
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

def read_def(path):
    """Return the die, the pins with their shapes in microns, and the extent of the wiring on each layer."""
    layout = {"pins": {}, "wiring": {}}
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                layout["scale"] = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(word) for word in re.findall(r"-?\d+(?:\.\d+)?", line)]
                if len(numbers) != 4:
                    stop(f"{path}: the die is not a rectangle: {line.strip()}")
                layout["die"] = numbers
            elif line.startswith("PINS "):
                read_pins(handle, layout["pins"], path)
            elif line.startswith("SPECIALNETS ") or line.startswith("NETS "):
                read_wiring(handle, layout["wiring"], path)
    for field in ("scale", "die"):
        if field not in layout:
            stop(f"{path} has no {field}")
    if not layout["pins"]:
        stop(f"{path} has no pins")
    if not layout["wiring"]:
        stop(f"{path} has no wiring")
    scale = layout["scale"]
    layout["die"] = [value / scale for value in layout["die"]]
    for pin in layout["pins"].values():
        pin["shapes"] = [(layer, tuple(value / scale for value in rect)) for layer, rect in pin["shapes"]]
    layout["wiring"] = {layer: tuple(value / scale for value in extent) for layer, extent in layout["wiring"].items()}
    return layout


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


def read_wiring(handle, wiring, path):
    """Grow each layer's extent by the points of the routed wires, patches included."""
    layer = None
    previous = (0, 0)
    waiting_layer = False
    for line in handle:
        if line.startswith("END "):
            return
        words = line.replace("(", " ( ").replace(")", " ) ").split()
        index = 0
        while index < len(words):
            word = words[index]
            if waiting_layer:
                layer = word
                waiting_layer = False
            elif word in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
                waiting_layer = True
                layer = None
            elif word == "(" and layer is not None:
                end = words.index(")", index)
                values = words[index + 1:end]
                if len(values) >= 2 and index > 0 and words[index - 1] != "RECT":
                    x = previous[0] if values[0] == "*" else int(values[0])
                    y = previous[1] if values[1] == "*" else int(values[1])
                    previous = (x, y)
                    grow(wiring, layer, x, y)
                elif len(values) == 4:
                    x1, y1, x2, y2 = map(int, values)
                    grow(wiring, layer, previous[0] + x1, previous[1] + y1)
                    grow(wiring, layer, previous[0] + x2, previous[1] + y2)
                index = end
            elif word in (";", "-"):
                layer = None
            index += 1
    stop(f"{path}: a wiring section has no end")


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

    # Obstruct every routing layer that the wiring uses, as far as the wiring reaches.
    used = sorted((layer for layer in layout["wiring"] if ROUTING_LAYER.match(layer)), key=lambda name: int(name[1:]))
    if not used:
        fail("the layout's wiring uses no routing layer")
    for layer in used:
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

    signal = sum(1 for pin in lef_pins.values() if pin.get("use", "SIGNAL") == "SIGNAL")
    print(f"views: {signal} signal and {len(lef_pins) - signal} supply pins, routing layers {' '.join(used)}")
    if failures:
        print(f"views: FAIL {lef_path}, {len(failures)} fault{'s' if len(failures) > 1 else ''}")
        return 1
    print(f"views: PASS {lef_path} matches the layout")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract of the block")
    parser.add_argument("--def", dest="layout", required=True, help="final layout")
    arguments = parser.parse_args()
    try:
        macro = read_lef(arguments.lef)
        layout = read_def(arguments.layout)
    except (OSError, ValueError, IndexError) as error:
        stop(f"cannot read the views: {error}")
    return check(macro, layout, arguments.lef)


if __name__ == "__main__":
    sys.exit(main())
