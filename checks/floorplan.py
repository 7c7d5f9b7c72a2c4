#!/usr/bin/env python3
"""Floorplan of the placed design against its targets"""

import argparse
import math
import os
import re
import sys

ASPECT = 1.5
ASPECT_TOLERANCE = 0.01
OUTLINE_TOLERANCE = 0.001
UTILIZATION_TOLERANCE = 0.02
CHAIN_COUNT = 8
CHAIN_BALANCE = 0.10
CHAIN_HOP_LIMIT = 5.0
SCAN_ENABLE_FANOUT = 48
SIGNAL_LAYERS = {f"M{level}" for level in range(1, 8)}
SUPPLY_LAYERS = {"M8", "M9"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
ORIENTS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX"}

failures = []
notes = []


def fail(text):
    failures.append(text)
    print(f"floorplan: FAIL {text}")


def note(text):
    notes.append(text)
    print(f"floorplan: {text}")


# settings

def read_settings(path):
    settings = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            if line == "source $::env(GRADE_FILE)":
                level_file = os.environ.get("GRADE_FILE")
                if not level_file:
                    raise SystemExit(f"floorplan: {path}:{number} reads the level's file, and GRADE_FILE is not set")
                settings.update(read_settings(level_file))
                continue
            match = re.match(r"set\s+(\w+)\s+(\{[^}]*\}|\S+)$", line)
            if not match:
                raise SystemExit(f"floorplan: {path}:{number} is not a plain setting: {line}")
            value = match.group(2)
            settings[match.group(1)] = value[1:-1].split() if value.startswith("{") else value
    return settings


def number(settings, name):
    if name not in settings:
        raise SystemExit(f"floorplan: the settings lack {name}")
    return float(settings[name])


# LEF

def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": None, "class": None, "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and masters[name]["class"] is None:
                    masters[name]["class"] = words[1]
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = {"direction": None, "use": "SIGNAL", "rects": []}
                    masters[name]["pins"][words[1]] = pin
                elif words[0] == "DIRECTION" and pin is not None:
                    pin["direction"] = words[1]
                elif words[0] == "USE" and pin is not None:
                    pin["use"] = words[1]
                elif words[0] == "RECT" and pin is not None:
                    pin["rects"].append(tuple(float(value) for value in words[1:5]))
                elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] in masters[name]["pins"]:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


# DEF

def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"rows": [], "components": {}, "pins": {}, "blockages": [], "nets": {}}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise SystemExit(f"floorplan: {path} has no units or die area")
    scale = float(units.group(1))
    design["die"] = tuple(int(value) / scale for value in die.groups())

    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, orient, count, lines, step, _ = match.groups()
        design["rows"].append((int(x) / scale, int(y) / scale, int(count) * int(step) / scale))

    section = section_of(text, "COMPONENTS")
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section, re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        design["components"][name] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }

    section = section_of(text, "PINS")
    for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", section, re.M | re.S):
        name, net, rest = match.groups()
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", rest)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", rest)
        use = re.search(r"\+ USE (\S+)", rest)
        direction = re.search(r"\+ DIRECTION (\S+)", rest)
        design["pins"][name] = {
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else None,
            "layers": [layer[0] for layer in layers],
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
        }

    section = section_of(text, "BLOCKAGES", required=False)
    for match in re.finditer(r"- PLACEMENT([^;]*?)RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section):
        flags = match.group(1)
        box = tuple(int(value) / scale for value in match.groups()[1:])
        design["blockages"].append({"soft": "SOFT" in flags, "box": box})

    section = section_of(text, "NETS", required=False)
    for match in re.finditer(r"^\s*- (\S+)((?:\s*\( [^)]* \))*)", section, re.M):
        design["nets"][match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
    return design


def section_of(text, name, required=True):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    if not start:
        if required:
            raise SystemExit(f"floorplan: the DEF has no {name} section")
        return ""
    end = text.find(f"\nEND {name}", start.end())
    return text[start.end():end]


# geometry

def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def placed_box(component, size):
    width, height = size
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def pin_side(master, orient):
    """Side of the placed macro on which its signal pins lie."""
    width, height = master["size"]
    xs = [x for pin in master["pins"].values() if pin["use"] == "SIGNAL" for rect in pin["rects"] for x in rect[0::2]]
    if not xs:
        return None
    if max(xs) <= width / 2:
        side = "west"
    elif min(xs) >= width / 2:
        side = "east"
    else:
        return None
    if ORIENTS.get(orient) in ("MY", "R180"):
        side = "east" if side == "west" else "west"
    return side


def macro_inputs(master):
    return sum(1 for name, pin in master["pins"].items()
               if pin["use"] == "SIGNAL" and pin["direction"] == "INPUT" and "clk" not in name)


# checks

def check_outline(design, settings, level, kind):
    lx, ly, ux, uy = design["die"]
    width, height = ux - lx, uy - ly
    aspect = width / height
    outline = (number(settings, "die_width"), number(settings, "die_height"))
    print(f"floorplan: die {width:.3f} x {height:.3f} um ({width * height:.1f} um2), aspect {aspect:.3f}")
    print(f"floorplan: {level} has the {kind} outline {outline[0]:.3f} x {outline[1]:.3f} um "
          f"({outline[0] * outline[1]:.1f} um2)")
    if abs(width - outline[0]) > OUTLINE_TOLERANCE or abs(height - outline[1]) > OUTLINE_TOLERANCE:
        fail(f"die {width:.3f} x {height:.3f} um is not the {kind} outline of {level}, "
             f"{outline[0]:.3f} x {outline[1]:.3f} um")
    if abs(aspect - number(settings, "die_aspect")) > ASPECT_TOLERANCE or abs(aspect - ASPECT) > ASPECT_TOLERANCE:
        fail(f"die aspect {aspect:.3f} is not {ASPECT}")


def core_box(design, settings):
    rows = design["rows"]
    if not rows:
        raise SystemExit("floorplan: the DEF has no rows")
    row_height = number(settings, "row_height")
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[0] + row[2] for row in rows), max(row[1] for row in rows) + row_height)
    margin = number(settings, "core_margin")
    die = design["die"]
    gaps = (core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3])
    if min(gaps) < margin - 1e-6 or max(gaps) > margin + number(settings, "site_width") + 1e-6:
        fail(f"core margins {', '.join(f'{gap:.3f}' for gap in gaps)} um are not {margin} um")
    return core


def netlist_area(path, masters):
    area = 0.0
    macros = 0.0
    cells = 0
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(\w+_ASAP7_75t_\w+|fakeregfile_\w+)\s", line)
            if not match:
                continue
            master = masters.get(match.group(1))
            if master is None:
                raise SystemExit(f"floorplan: {path} uses {match.group(1)}, which no LEF holds")
            width, height = master["size"]
            if match.group(1).startswith("fakeregfile_"):
                macros += width * height
            else:
                area += width * height
                cells += 1
    if cells == 0:
        raise SystemExit(f"floorplan: {path} holds no cells")
    return area, macros


def check_utilization(design, core, masters, netlist, settings, kind):
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area, macros = netlist_area(netlist, masters)
    start = (area + macros) / core_area
    target = number(settings, "target_utilization")
    if number(settings, "utilization_tolerance") > UTILIZATION_TOLERANCE:
        fail(f"the floorplan accepts {100 * number(settings, 'utilization_tolerance'):.0f} points over the target, "
             f"more than this check's {100 * UTILIZATION_TOLERANCE:.0f}")
    print(f"floorplan: core {core_area:.1f} um2, synthesized cells {area:.1f} um2, macros {macros:.1f} um2")
    print(f"floorplan: utilization {100 * start:.1f}% at the start in the {kind} outline (target {100 * target:.0f}%)")
    if start > target + UTILIZATION_TOLERANCE:
        fail(f"starting utilization {100 * start:.1f}% is over the {100 * (target + UTILIZATION_TOLERANCE):.0f}% "
             f"that the {kind} outline holds: the netlist is too large for it")

    # Judge a frozen outline on the upper bound only. Area recovery shrank the netlist after the outline was fixed,
    # so a start below the target is expected there.
    if kind == "derived" and start < target - UTILIZATION_TOLERANCE:
        fail(f"starting utilization {100 * start:.1f}% is under the {100 * (target - UTILIZATION_TOLERANCE):.0f}% "
             f"at which the derived outline fits: the netlist is too small for it")
    elif start < target - UTILIZATION_TOLERANCE:
        print(f"floorplan: note: {100 * start:.1f}% is below the {100 * target:.0f}% at which the outline was derived; "
              f"the outline stays frozen and only the upper bound is judged")

    placed = 0.0
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None:
            raise SystemExit(f"floorplan: no LEF holds {component['master']}")
        placed += master["size"][0] * master["size"][1]
    print(f"floorplan: utilization {100 * placed / core_area:.1f}% as placed, taps and buffers included")

    # spare islands
    spares = {cell: component for cell, component in design["components"].items() if cell.startswith("spare_")}
    if not spares:
        fail("the placed design holds no spare cell")
        return
    spare_area = sum(masters[component["master"]]["size"][0] * masters[component["master"]]["size"][1]
                     for component in spares.values())
    islands = {cell.split("_")[1] for cell in spares}
    print(f"floorplan: {len(spares)} spare cells in {len(islands)} islands, {spare_area:.1f} um2 "
          f"({100 * spare_area / placed:.2f}% of the placed area)")
    print(f"floorplan: utilization {100 * (placed - spare_area) / core_area:.1f}% as placed without the spares")
    unplaced = [cell for cell, component in spares.items() if component["status"] != "FIXED"]
    if unplaced:
        fail(f"{len(unplaced)} spare cells are not fixed, such as {unplaced[0]}")
    strips = [blockage["box"] for blockage in design["blockages"] if blockage["soft"]]
    inside = [cell for cell, component in spares.items() if component["x"] is not None
              and any(overlap(strip, placed_box(component, masters[component["master"]]["size"])) for strip in strips)]
    if inside:
        fail(f"{len(inside)} spare cells lie in a pin-side strip, such as {inside[0]}")


def check_macros(design, core, masters, settings):
    halo = number(settings, "macro_halo")
    site = number(settings, "site_width")
    row_height = number(settings, "row_height")
    die = design["die"]
    middle = (die[0] + die[2]) / 2
    macros = {name: component for name, component in design["components"].items()
              if masters[component["master"]]["class"] == "BLOCK"}
    if len(macros) != 8:
        fail(f"{len(macros)} macros placed, not 8")
    boxes = {}
    for name, component in sorted(macros.items()):
        master = masters[component["master"]]
        if component["status"] not in ("FIXED", "FIRM"):
            fail(f"{name} is {component['status']}, not fixed")
            continue
        box = placed_box(component, master["size"])
        boxes[name] = box
        side = pin_side(master, component["orient"])
        kind = re.search(r"(in|col|out)_mem(\d)", name)
        print(f"floorplan: {name} at {box[0]:.3f} {box[1]:.3f} {ORIENTS.get(component['orient'], component['orient'])}, pins {side}")
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            fail(f"{name} leaves the core")
        if component["orient"] not in ORIENTS:
            fail(f"{name} is turned ({component['orient']})")
        wanted = "east" if (box[0] + box[2]) / 2 < middle else "west"
        if side != wanted:
            fail(f"{name} has its pins {side}, away from its logic")
        if not kind:
            fail(f"{name} serves no known memory")
            continue
        memory, index = kind.group(1), int(kind.group(2))
        north = index < 2 if memory == "col" else index == 0
        if memory == "in" and abs(box[0] - core[0]) > site:
            fail(f"{name} is not at the west edge")
        if memory == "out" and abs(box[2] - core[2]) > site:
            fail(f"{name} is not at the east edge")
        if north and core[3] - box[3] > row_height:
            fail(f"{name} is not at the north edge")
        if not north and box[1] - core[1] > row_height:
            fail(f"{name} is not at the south edge")

    names = sorted(boxes)
    for first in range(len(names)):
        for second in range(first + 1, len(names)):
            if overlap(boxes[names[first]], boxes[names[second]]):
                fail(f"{names[first]} overlaps {names[second]}")

    # halos: no row and no cell within the halo of a macro
    for name, box in boxes.items():
        keep_out = (box[0] - halo + 1e-6, box[1] - halo + 1e-6, box[2] + halo - 1e-6, box[3] + halo - 1e-6)
        rows = [row for row in design["rows"] if overlap(keep_out, (row[0], row[1], row[0] + row[2], row[1] + row_height))]
        if rows:
            fail(f"{len(rows)} rows lie within the halo of {name}")
        cells = [cell for cell, component in design["components"].items()
                 if cell not in boxes and component["x"] is not None
                 and overlap(keep_out, placed_box(component, masters[component["master"]]["size"]))]
        if cells:
            fail(f"{len(cells)} cells lie within the halo of {name}, such as {cells[0]}")

    # room for hold buffers on the pin side
    buffer = masters[settings["hold_buffer"]]["size"]
    per_pin = number(settings, "hold_buffers_per_pin")
    fill = number(settings, "hold_fill")
    for name, box in boxes.items():
        master = masters[macros[name]["master"]]
        side = pin_side(master, macros[name]["orient"])
        need = per_pin * macro_inputs(master) * buffer[0] * buffer[1] / ((box[3] - box[1]) * fill)
        edge = box[2] + halo if side == "east" else box[0] - halo
        strips = [blockage["box"] for blockage in design["blockages"]
                  if blockage["soft"] and blockage["box"][1] <= box[1] + 1e-6 and blockage["box"][3] >= box[3] - 1e-6
                  and abs((blockage["box"][0] if side == "east" else blockage["box"][2]) - edge) < 1e-3]
        if not strips:
            fail(f"{name} has no room kept for hold buffers on its pin side")
            continue
        depth = max(strip[2] - strip[0] for strip in strips)
        strip = strips[0]
        inside = sum(1 for component in design["components"].values()
                     if component["x"] is not None and not PHYSICAL.match(component["master"])
                     and strip[0] <= component["x"] < strip[2] and strip[1] <= component["y"] < strip[3])
        print(f"floorplan: {name} keeps {depth:.3f} um for hold buffers (needs {need:.3f}), {inside} cells there now")
        if depth + 1e-6 < need:
            fail(f"{name} keeps {depth:.3f} um for hold buffers, under the {need:.3f} um that two a pin need")


def check_pins(design):
    lx, ly, ux, uy = design["die"]
    width = ux - lx
    sides = [
        (re.compile(r"^s_axis_"), "west", lambda pin: abs(pin["x"] - lx) < 0.1),
        (re.compile(r"^m_axis_"), "east", lambda pin: abs(pin["x"] - ux) < 0.1),
        (re.compile(r"^(core_clk|core_rst_n|scan_)"), "south middle",
         lambda pin: abs(pin["y"] - ly) < 0.1 and lx + width / 3 <= pin["x"] <= ux - width / 3),
    ]
    supplies = {"POWER": 0, "GROUND": 0}
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in supplies:
            supplies[pin["use"]] += 1
            wrong = set(pin["layers"]) - SUPPLY_LAYERS
            if wrong or not pin["layers"]:
                fail(f"supply pin {name} lies on {', '.join(sorted(wrong)) or 'no layer'}")
            continue
        if pin["x"] is None:
            fail(f"pin {name} is not placed")
            continue
        if set(pin["layers"]) - SIGNAL_LAYERS:
            fail(f"pin {name} lies on {', '.join(pin['layers'])}")
        for pattern, side, test in sides:
            if pattern.match(name) and not test(pin):
                fail(f"pin {name} at {pin['x']:.3f} {pin['y']:.3f} is not on the {side} edge")
    for use, count in supplies.items():
        if count == 0:
            fail(f"no {use.lower()} supply pin")
    print(f"floorplan: {len(design['pins'])} pins checked")


def check_layers(settings, def_path):
    for name in ("signal_layers", "clock_layers"):
        top = str(settings.get(name, "")).split("-")[-1]
        if top not in SIGNAL_LAYERS:
            fail(f"{name} {settings.get(name)} reaches above M7")
    with open(def_path) as handle:
        text = handle.read()
    section = section_of(text, "NETS", required=False)
    wires = re.findall(r"(?:ROUTED|NEW) (M8|M9)\b", section)
    if wires:
        fail(f"{len(wires)} signal wires on M8 or M9")


def check_scan(design, masters):
    nets_of = {}
    drivers = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            nets_of[(instance, pin)] = net
            if instance == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    drivers[net] = (instance, pin)
            elif instance in design["components"]:
                master = masters[design["components"][instance]["master"]]
                if master["pins"].get(pin, {}).get("direction") == "OUTPUT":
                    drivers[net] = (instance, pin)

    def origin(net):
        """The driver of a net, looked for behind buffers and inverters."""
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None or driver[0] == "PIN":
                return driver
            master = design["components"][driver[0]]["master"]
            if master.startswith("TIE"):
                return ("constant", master[:5])
            if not re.match(r"^(BUF|INV|HB)", master):
                return driver
            net = nets_of.get((driver[0], "A"))
        return None

    flops = [name for name, component in design["components"].items() if component["master"].startswith("SDFH")]
    if not flops:
        fail("no scan flops")
        return None
    # Before stitching, each scan input reads the same signal as its data input.
    links = {flop: origin(nets_of.get((flop, "SI"))) for flop in flops}
    if all(link == origin(nets_of.get((flop, "D"))) for flop, link in links.items()):
        note(f"{len(flops)} scan flops, chains not stitched yet")
        return None
    flop_set = set(flops)
    stitched = {flop: link for flop, link in links.items()
                if link is not None and (link[0] in flop_set or (link[0] == "PIN" and link[1].startswith("scan_in")))}

    next_flop = {}
    heads = {}
    for flop, link in stitched.items():
        if link[0] == "PIN":
            heads[link[1]] = flop
        elif link[0] in next_flop:
            fail(f"{link[0]} feeds two scan inputs")
        else:
            next_flop[link[0]] = flop
    ends = {}
    for chain in range(CHAIN_COUNT):
        net = nets_of.get(("PIN", f"scan_out[{chain}]"))
        ends[chain] = origin(net) if net else None

    lengths = []
    orders = {}
    seen = set()
    for chain in range(CHAIN_COUNT):
        flop = heads.get(f"scan_in[{chain}]")
        length = 0
        last = None
        orders[chain] = []
        while flop is not None and flop not in seen:
            seen.add(flop)
            orders[chain].append(flop)
            length += 1
            last = flop
            flop = next_flop.get(flop)
        if length == 0:
            fail(f"chain {chain} holds no flop")
            continue
        if ends[chain] != (last, "QN"):
            fail(f"chain {chain} does not end at scan_out[{chain}]")
        lengths.append(length)
    missing = len(flops) - len(seen)
    if missing:
        fail(f"{missing} scan flops are on no chain")
    if lengths:
        print(f"floorplan: {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops")
        if len(lengths) != CHAIN_COUNT:
            fail(f"{len(lengths)} chains, not {CHAIN_COUNT}")
        if max(lengths) > (1 + CHAIN_BALANCE) * min(lengths):
            fail(f"chains differ by more than {100 * CHAIN_BALANCE:.0f}%")
    return orders


def check_chain_order(design, orders, path):
    """The chains as traced must be those of the file, with short hops between flops."""
    listed = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            words = line.split()
            if len(words) != 3 or not words[0].isdigit() or not words[1].isdigit():
                raise SystemExit(f"floorplan: {path}:{number} is not 'chain position instance'")
            chain, position = int(words[0]), int(words[1])
            if len(listed.setdefault(chain, [])) != position:
                raise SystemExit(f"floorplan: {path}:{number} is out of order")
            listed[chain].append(words[2])
    if sorted(listed) != sorted(orders):
        fail(f"{path} lists chains {sorted(listed)}, the layout has {sorted(orders)}")
    for chain, order in sorted(orders.items()):
        if listed.get(chain) != order:
            fail(f"chain {chain} in the layout differs from {path}")
        places = [(design["components"][flop]["x"], design["components"][flop]["y"]) for flop in order]
        hops = [abs(x1 - x0) + abs(y1 - y0) for (x0, y0), (x1, y1) in zip(places, places[1:])]
        if not hops:
            continue
        mean = sum(hops) / len(hops)
        print(f"floorplan: chain {chain} has {len(order)} flops, hops of {mean:.2f} um on average, {max(hops):.1f} at most")
        if mean > CHAIN_HOP_LIMIT:
            fail(f"chain {chain} hops {mean:.2f} um on average, over {CHAIN_HOP_LIMIT} um")


def check_scan_enable(design, masters):
    """scan_en must reach every scan flop through a tree of buffers, no net of it loaded too much."""
    pins_of = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            pins_of.setdefault(instance, {})[pin] = net
    start = next((net for net, pins in design["nets"].items() if ("PIN", "scan_en") in pins), None)
    if start is None:
        fail("scan_en drives no net")
        return
    flops = sum(1 for component in design["components"].values() if component["master"].startswith("SDFH"))
    reached = 0
    widest = 0
    levels = 0
    frontier = [start]
    visited = set()
    while frontier:
        levels += 1
        following = []
        for net in frontier:
            if net in visited:
                continue
            visited.add(net)
            loads = [(instance, pin) for instance, pin in design["nets"][net] if instance != "PIN"
                     and masters[design["components"][instance]["master"]]["pins"].get(pin, {}).get("direction") == "INPUT"]
            widest = max(widest, len(loads))
            for instance, pin in loads:
                master = design["components"][instance]["master"]
                if master.startswith("SDFH") and pin == "SE":
                    reached += 1
                elif re.match(r"^(BUF|INV|HB)", master):
                    output = pins_of[instance].get("Y")
                    if output:
                        following.append(output)
        frontier = following
    print(f"floorplan: scan_en reaches {reached} of {flops} scan flops over {levels} levels, at most {widest} loads a net")
    if reached != flops:
        fail(f"scan_en reaches {reached} of {flops} scan flops")
    if widest > SCAN_ENABLE_FANOUT:
        fail(f"a scan_en net drives {widest} loads, over {SCAN_ENABLE_FANOUT}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--level", required=True, help="level whose outline the settings give")
    parser.add_argument("--outline", required=True, choices=("frozen", "derived"),
                        help="frozen: judged on the upper utilization bound only; derived: on both bounds")
    parser.add_argument("--chains", help="chain order as the stitching wrote it; the chains must then be stitched")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    args = parser.parse_args()

    settings = read_settings(args.settings)
    lef = os.path.join(args.platform, "lef")
    masters = read_lef([os.path.join(lef, "asap7_tech_1x_201209.lef")]
                       + [os.path.join(lef, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
                       + [os.path.join(lef, f"fakeregfile_{size}.lef") for size in ("64x64", "128x64")])
    design = read_def(args.def_file)

    check_outline(design, settings, args.level, args.outline)
    core = core_box(design, settings)
    check_utilization(design, core, masters, args.netlist, settings, args.outline)
    check_macros(design, core, masters, settings)
    check_pins(design)
    check_layers(settings, args.def_file)
    orders = check_scan(design, masters)
    if args.chains:
        if orders is None:
            fail("the chains are not stitched")
        else:
            check_chain_order(design, orders, args.chains)
        check_scan_enable(design, masters)

    if failures:
        print(f"floorplan: FAIL, {len(failures)} faults")
        return 1
    print("floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
