#!/usr/bin/env python3
"""Abstract pins against a level's table, and against qrd's edges"""

import argparse
import os
import subprocess
import sys

SCRIPT = "checks/abstract_pins.py"
TABLE_SUFFIX = "_abstract_pins.txt"
# Half a nanometre, so that only a change of at least one database unit (1 nm) shows.
TOLERANCE = 0.0005
SUPPLY_USES = ("POWER", "GROUND")
HEADER_KEYWORDS = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE")
MACRO_SKIPPED = ("FOREIGN", "SITE")
REPORTED = 10
EDGES = ("west", "east", "south", "north")


class Unreadable(Exception):
    pass


def numbers(words, count, where):
    if len(words) != count:
        raise Unreadable(f"{where} has {len(words)} values where {count} are expected")
    try:
        [float(word) for word in words]
    except ValueError:
        raise Unreadable(f"{where} has a value that is not a number: {' '.join(words)}")
    return list(words)


# LEF

def statements(path):
    """Yield the line number and the words of each statement, several to a line if need be."""
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            for text in line.split("#", 1)[0].split(";"):
                words = text.split()
                if words:
                    yield number, words


def read_lef(path):
    """Return the macro with its pins in file order, stopping on any statement it does not know."""
    macro = None
    pin = None
    port = None
    layer = None
    section = "library"
    for number, words in statements(path):
        keyword = words[0]
        where = f"{path}:{number}"
        if section == "units":
            if words == ["END", "UNITS"]:
                section = "library"
            continue
        if section == "library":
            if keyword in HEADER_KEYWORDS:
                continue
            if keyword == "UNITS":
                section = "units"
            elif keyword == "MACRO" and len(words) == 2:
                if macro is not None:
                    raise Unreadable(f"{where} starts a second macro {words[1]}")
                macro = {"name": words[1], "pins": []}
                section = "macro"
            elif words == ["END", "LIBRARY"]:
                section = "done"
            else:
                raise Unreadable(f"{where} is not understood: {' '.join(words)}")
        elif section == "macro":
            if keyword in MACRO_SKIPPED:
                continue
            if keyword == "CLASS":
                macro["class"] = words[1:]
            elif keyword == "ORIGIN":
                macro["origin"] = numbers(words[1:], 2, f"{where} ORIGIN")
            elif keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
                macro["size"] = numbers([words[1], words[3]], 2, f"{where} SIZE")
            elif keyword == "SYMMETRY":
                macro["symmetry"] = words[1:]
            elif keyword == "PIN" and len(words) == 2:
                pin = {"name": words[1], "direction": "-", "use": "SIGNAL", "ports": []}
                macro["pins"].append(pin)
                section = "pin"
            elif keyword == "OBS" and len(words) == 1:
                macro["obstructions"] = macro.get("obstructions", 0)
                section = "obs"
            elif words == ["END", macro["name"]]:
                section = "library"
            else:
                raise Unreadable(f"{where} is not understood in macro {macro['name']}: {' '.join(words)}")
        elif section == "pin":
            if keyword in ("DIRECTION", "USE") and len(words) == 2:
                pin[keyword.lower()] = words[1]
            elif words == ["PORT"]:
                port = []
                pin["ports"].append(port)
                layer = None
                section = "port"
            elif words == ["END", pin["name"]]:
                if not pin["ports"] or not all(pin["ports"]):
                    raise Unreadable(f"{where}: pin {pin['name']} has a port without shapes")
                section = "macro"
            else:
                raise Unreadable(f"{where} is not understood in pin {pin['name']}: {' '.join(words)}")
        elif section == "port":
            if keyword == "LAYER" and len(words) == 2:
                layer = words[1]
            elif keyword == "RECT" and layer is not None:
                port.append((layer, numbers(words[1:], 4, f"{where} RECT")))
            elif words == ["END"]:
                section = "pin"
            else:
                raise Unreadable(f"{where} is not understood in a port of pin {pin['name']}: {' '.join(words)}")
        elif section == "obs":
            if words == ["END"]:
                section = "macro"
            elif keyword == "RECT":
                macro["obstructions"] += 1
        else:
            raise Unreadable(f"{where} follows the end of the library: {' '.join(words)}")
    if macro is None:
        raise Unreadable(f"{path} has no macro")
    if section not in ("library", "done"):
        raise Unreadable(f"{path} ends inside the {section} section")
    if "size" not in macro:
        raise Unreadable(f"{path} gives macro {macro['name']} no SIZE")
    if not macro["pins"]:
        raise Unreadable(f"{path} gives macro {macro['name']} no pins")
    return macro


# table

def table_source(path):
    """Name the abstract that a table was taken from, after the table's file name."""
    name = os.path.basename(path)
    if not name.endswith(TABLE_SUFFIX) or name == TABLE_SUFFIX:
        raise Unreadable(f"{path} is not named SOURCE{TABLE_SUFFIX}")
    source = name[:-len(TABLE_SUFFIX)]
    return "release " + source[len("release_"):] if source.startswith("release_") else source


def table_label(path):
    source = table_source(path)
    return source if source.startswith("release ") else f"{source}'s table"


def build_commit():
    """Commit of the work tree that the abstract was built in, marked where it has uncommitted changes."""
    tree = os.path.dirname(os.path.abspath(__file__))
    try:
        commit = subprocess.run(["git", "-C", tree, "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                                check=True)
        changes = subprocess.run(["git", "-C", tree, "status", "--porcelain", "--untracked-files=no"],
                                 capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        raise Unreadable(f"git cannot name the commit of this build: {error}")
    return commit.stdout.strip() + (" with uncommitted changes" if changes.stdout.strip() else "")


def write_table(macro, out_path, lef_path):
    lines = [f"# generated by {SCRIPT} --write {out_path} --lef {lef_path}, in a build of commit {build_commit()}, "
             f"from {table_source(out_path)}'s abstract",
             "# pin NAME DIRECTION USE, then rect PORT LAYER X1 Y1 X2 Y2 in um for each of its shapes",
             f"macro {macro['name']}"]
    if "class" in macro:
        lines.append("class " + " ".join(macro["class"]))
    lines.append("size " + " ".join(macro["size"]))
    if "origin" in macro:
        lines.append("origin " + " ".join(macro["origin"]))
    if "symmetry" in macro:
        lines.append("symmetry " + " ".join(macro["symmetry"]))
    for pin in macro["pins"]:
        lines.append(f"pin {pin['name']} {pin['direction']} {pin['use']}")
        for index, port in enumerate(pin["ports"], 1):
            lines += [f"  rect {index} {layer} {' '.join(rect)}" for layer, rect in port]
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def read_table(path):
    macro = {"pins": []}
    pin = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            where = f"{path}:{number}"
            if keyword == "macro" and len(words) == 2:
                macro["name"] = words[1]
            elif keyword in ("class", "symmetry") and len(words) > 1:
                macro[keyword] = words[1:]
            elif keyword in ("size", "origin"):
                macro[keyword] = numbers(words[1:], 2, where)
            elif keyword == "pin" and len(words) == 4:
                pin = {"name": words[1], "direction": words[2], "use": words[3], "ports": []}
                macro["pins"].append(pin)
            elif keyword == "rect" and len(words) == 7 and pin is not None and words[1].isdigit():
                index = int(words[1])
                if index == len(pin["ports"]) + 1:
                    pin["ports"].append([])
                elif index != len(pin["ports"]):
                    raise Unreadable(f"{where} gives port {index} of pin {pin['name']} out of order")
                pin["ports"][-1].append((words[2], numbers(words[3:], 4, where)))
            else:
                raise Unreadable(f"{where} is not understood: {line.strip()}")
    for field in ("name", "size"):
        if field not in macro:
            raise Unreadable(f"{path} has no macro {field}")
    if not macro["pins"]:
        raise Unreadable(f"{path} lists no pins")
    empty = [pin["name"] for pin in macro["pins"] if not pin["ports"]]
    if empty:
        raise Unreadable(f"{path} gives pin {empty[0]} no shapes")
    return macro


# comparison

failures = []


def fail(text):
    failures.append(text)
    if len(failures) <= 4 * REPORTED:
        print(f"abstract: FAIL {text}")


def near(first, second):
    return all(abs(float(a) - float(b)) <= TOLERANCE + 1e-9 for a, b in zip(first, second))


def shown(rect):
    return "(" + " ".join(rect) + ")"


def compare_ports(name, old_ports, new_ports, label):
    if len(old_ports) != len(new_ports):
        fail(f"pin {name} has {len(new_ports)} ports, {label} has {len(old_ports)}")
        return
    for index, (old, new) in enumerate(zip(old_ports, new_ports), 1):
        unmatched = list(new)
        lost = []
        for layer, rect in old:
            match = next((shape for shape in unmatched if shape[0] == layer and near(shape[1], rect)), None)
            if match is None:
                lost.append((layer, rect))
            else:
                unmatched.remove(match)

        # Pair the leftovers on one layer as moved shapes, so that a moved pin reads as one line.
        for layer, rect in lost:
            moved = next((shape for shape in unmatched if shape[0] == layer), None)
            if moved is not None:
                unmatched.remove(moved)
                fail(f"pin {name} port {index} has its shape on {layer} at {shown(moved[1])}, "
                     f"{label} at {shown(rect)}")
            else:
                fail(f"pin {name} port {index} lacks the shape on {layer} at {shown(rect)} of {label}")
        for layer, rect in unmatched:
            fail(f"pin {name} port {index} has a shape on {layer} at {shown(rect)} that {label} lacks")


def compare(old, new, lef_path, label):
    failures.clear()
    old_size = " x ".join(old["size"])
    print(f"abstract: {label} has macro {old['name']}, {old_size} um, {len(old['pins'])} pins")
    print(f"abstract: {lef_path} has macro {new['name']}, {' x '.join(new['size'])} um, {len(new['pins'])} pins")
    print(f"abstract: {new.get('obstructions', 0)} obstruction shapes are not compared, because the placement of "
          "the block's own macros and its routing may differ")

    # Compare the macro itself.
    if new["name"] != old["name"]:
        fail(f"the macro is {new['name']}, {label} has {old['name']}")
    if not near(new["size"], old["size"]):
        fail(f"the outline is {' x '.join(new['size'])} um, {label} has {old_size} um")
    if not near(new.get("origin", ["0", "0"]), old.get("origin", ["0", "0"])):
        fail(f"the origin is {' '.join(new.get('origin', ['0', '0']))}, "
             f"{label} has {' '.join(old.get('origin', ['0', '0']))}")
    for field in ("class", "symmetry"):
        if new.get(field) != old.get(field):
            fail(f"the {field} is {' '.join(new.get(field, ['none']))}, "
                 f"{label} has {' '.join(old.get(field, ['none']))}")

    # Compare the pin sets.
    old_pins = {pin["name"]: pin for pin in old["pins"]}
    new_pins = {pin["name"]: pin for pin in new["pins"]}
    if len(new_pins) != len(new["pins"]):
        fail(f"{lef_path} gives a pin twice")
    missing = [name for name in old_pins if name not in new_pins]
    added = [name for name in new_pins if name not in old_pins]
    for name in missing[:REPORTED]:
        fail(f"pin {name} of {label} is missing")
    for name in added[:REPORTED]:
        fail(f"pin {name} is not in {label}")
    if len(missing) > REPORTED or len(added) > REPORTED:
        fail(f"{len(missing)} pins missing and {len(added)} added in all")

    # Compare the order of the pins both have.
    old_order = [pin["name"] for pin in old["pins"] if pin["name"] in new_pins]
    new_order = [pin["name"] for pin in new["pins"] if pin["name"] in old_pins]
    moved = [(place, found, expected) for place, (found, expected) in enumerate(zip(new_order, old_order), 1)
             if found != expected]
    for place, found, expected in moved[:REPORTED]:
        fail(f"pin order differs at place {place}: pin {found} stands where {label} has {expected}")
    if len(moved) > REPORTED:
        fail(f"pin order differs at {len(moved)} places in all")

    # Compare each pin's kind and shapes.
    for name in old_order:
        old_pin, new_pin = old_pins[name], new_pins[name]
        for field in ("direction", "use"):
            if new_pin[field] != old_pin[field]:
                fail(f"pin {name} has {field} {new_pin[field]}, {label} has {old_pin[field]}")
        compare_ports(name, old_pin["ports"], new_pin["ports"], label)

    if failures:
        print(f"abstract: FAIL {lef_path} differs from {label} in {len(failures)} "
              f"place{'s' if len(failures) > 1 else ''}")
        return len(failures)
    supply = sum(1 for pin in new["pins"] if pin["use"] in SUPPLY_USES)
    print(f"abstract: outline {' x '.join(new['size'])} um and {len(new['pins'])} pins ({supply} supply) "
          f"match {label}")
    return 0


# edges

def signal_edges(macro, where):
    """Give each signal pin its edge, layers, direction and place along the edge."""
    origin = macro.get("origin", ["0", "0"])
    if any(abs(float(value)) > TOLERANCE for value in origin):
        raise Unreadable(f"{where} has its origin at {' '.join(origin)}, and edges are judged from 0 0")
    width, height = (float(value) for value in macro["size"])
    pins = {}
    for pin in macro["pins"]:
        if pin["use"] in SUPPLY_USES:
            continue
        shapes = [(layer, [float(value) for value in rect]) for port in pin["ports"] for layer, rect in port]
        touched = set()
        for _, (x1, y1, x2, y2) in shapes:
            touched |= {edge for edge, test in zip(EDGES, (x1 <= TOLERANCE, x2 >= width - TOLERANCE,
                                                           y1 <= TOLERANCE, y2 >= height - TOLERANCE)) if test}
        edge = next(iter(touched)) if len(touched) == 1 else None
        axis = 1 if edge in ("west", "east") else 0
        pins[pin["name"]] = {
            "edge": edge,
            "touched": f"the {' and '.join(sorted(touched))} edges" if touched else "no edge",
            "layers": sorted({layer for layer, _ in shapes}),
            "direction": pin["direction"],
            "along": min(rect[axis] for _, rect in shapes),
        }
    if not pins:
        raise Unreadable(f"{where} has no signal pins")
    return pins


def edge_counts(pins):
    counts = {edge: sum(1 for pin in pins.values() if pin["edge"] == edge) for edge in EDGES}
    return ", ".join(f"{count} {edge}" for edge, count in counts.items() if count)


def compare_edges(old, new, lef_path, label):
    """Compare edges, layers and order along each edge, for an abstract in another outline than the table's."""
    failures.clear()
    print(f"abstract: {label} has {len(old)} signal pins, {edge_counts(old)}")
    print(f"abstract: {lef_path} has {len(new)} signal pins, {edge_counts(new)}")
    print(f"abstract: the outline, the places along each edge and the supply pins are not compared with {label}")

    # Compare the pin sets.
    missing = [name for name in old if name not in new]
    added = [name for name in new if name not in old]
    for name in missing[:REPORTED]:
        fail(f"signal pin {name} of {label} is missing")
    for name in added[:REPORTED]:
        fail(f"signal pin {name} is not in {label}")
    if len(missing) > REPORTED or len(added) > REPORTED:
        fail(f"{len(missing)} signal pins missing and {len(added)} added in all")

    # Compare each pin's edge, layers and direction.
    for name in (name for name in old if name in new):
        old_pin, new_pin = old[name], new[name]
        if old_pin["edge"] is None:
            fail(f"pin {name} touches {old_pin['touched']} in {label}")
        if new_pin["edge"] is None:
            fail(f"pin {name} touches {new_pin['touched']}")
        elif old_pin["edge"] is not None and new_pin["edge"] != old_pin["edge"]:
            fail(f"pin {name} lies on the {new_pin['edge']} edge, {label} has it on the {old_pin['edge']} edge")
        if new_pin["layers"] != old_pin["layers"]:
            fail(f"pin {name} lies on {', '.join(new_pin['layers'])}, {label} has it on {', '.join(old_pin['layers'])}")
        if new_pin["direction"] != old_pin["direction"]:
            fail(f"pin {name} has direction {new_pin['direction']}, {label} has {old_pin['direction']}")

    # Compare the order along each edge of the pins that both have there.
    for edge in EDGES:
        common = [name for name in old if name in new and old[name]["edge"] == edge and new[name]["edge"] == edge]
        old_order = sorted(common, key=lambda name: old[name]["along"])
        new_order = sorted(common, key=lambda name: new[name]["along"])
        moved = [(place, found, expected) for place, (found, expected) in enumerate(zip(new_order, old_order), 1)
                 if found != expected]
        for place, found, expected in moved[:REPORTED]:
            fail(f"pin order along the {edge} edge differs at place {place}: pin {found} stands where {label} "
                 f"has {expected}")
        if len(moved) > REPORTED:
            fail(f"pin order along the {edge} edge differs at {len(moved)} places in all")

    if failures:
        print(f"abstract: FAIL {lef_path} differs from the edges of {label} in {len(failures)} "
              f"place{'s' if len(failures) > 1 else ''}")
        return len(failures)
    print(f"abstract: {len(new)} signal pins keep the edges, layers and order along each edge of {label}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--write", metavar="TABLE", help=f"write the pin table of the abstract, named SOURCE{TABLE_SUFFIX}")
    action.add_argument("--compare", metavar="TABLE", help="compare the abstract with this pin table")
    parser.add_argument("--edges", metavar="TABLE",
                        help="also compare each signal pin's edge, layers and order along its edge with this table, "
                             "for an abstract in another outline")
    parser.add_argument("--lef", required=True, help="abstract of the block")
    arguments = parser.parse_args()
    if arguments.write and arguments.edges:
        parser.error("--edges goes with --compare")

    try:
        macro = read_lef(arguments.lef)
        if arguments.write:
            write_table(macro, arguments.write, arguments.lef)
            supply = sum(1 for pin in macro["pins"] if pin["use"] in SUPPLY_USES)
            print(f"abstract: wrote {arguments.write} with macro {macro['name']} and {len(macro['pins'])} pins "
                  f"({supply} supply)")
            return 0
        table = read_table(arguments.compare)
        label = table_label(arguments.compare)
        if arguments.edges:
            edge_label = table_label(arguments.edges)
            old_edges = signal_edges(read_table(arguments.edges), arguments.edges)
            new_edges = signal_edges(macro, arguments.lef)
    except (OSError, Unreadable) as error:
        print(f"abstract: FAIL cannot read the abstract or the table: {error}")
        return 1

    faults = compare(table, macro, arguments.lef, label)
    if arguments.edges:
        faults += compare_edges(old_edges, new_edges, arguments.lef, edge_label)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
