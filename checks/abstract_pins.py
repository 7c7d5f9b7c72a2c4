#!/usr/bin/env python3
"""Abstract pins against release 1.2's"""

import argparse
import sys

RELEASE = "1.2"
SCRIPT = "checks/abstract_pins.py"
# Half a nanometre, so that only a change of at least one database unit (1 nm) shows.
TOLERANCE = 0.0005
SUPPLY_USES = ("POWER", "GROUND")
HEADER_KEYWORDS = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE")
MACRO_SKIPPED = ("FOREIGN", "SITE")
REPORTED = 10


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

def write_table(macro, out_path, lef_path):
    lines = [f"# generated by {SCRIPT} --write {out_path} --lef {lef_path} from release {RELEASE}'s abstract",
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


def compare_ports(name, old_ports, new_ports):
    if len(old_ports) != len(new_ports):
        fail(f"pin {name} has {len(new_ports)} ports, release {RELEASE} has {len(old_ports)}")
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
                     f"release {RELEASE} at {shown(rect)}")
            else:
                fail(f"pin {name} port {index} lacks the shape on {layer} at {shown(rect)} of release {RELEASE}")
        for layer, rect in unmatched:
            fail(f"pin {name} port {index} has a shape on {layer} at {shown(rect)} that release {RELEASE} lacks")


def compare(old, new, lef_path):
    old_size = " x ".join(old["size"])
    print(f"abstract: release {RELEASE} has macro {old['name']}, {old_size} um, {len(old['pins'])} pins")
    print(f"abstract: {lef_path} has macro {new['name']}, {' x '.join(new['size'])} um, {len(new['pins'])} pins")
    print(f"abstract: {new.get('obstructions', 0)} obstruction shapes are not compared, because the placement of "
          "the block's own macros and its routing may differ")

    # Compare the macro itself.
    if new["name"] != old["name"]:
        fail(f"the macro is {new['name']}, release {RELEASE} has {old['name']}")
    if not near(new["size"], old["size"]):
        fail(f"the outline is {' x '.join(new['size'])} um, release {RELEASE} has {old_size} um")
    if not near(new.get("origin", ["0", "0"]), old.get("origin", ["0", "0"])):
        fail(f"the origin is {' '.join(new.get('origin', ['0', '0']))}, "
             f"release {RELEASE} has {' '.join(old.get('origin', ['0', '0']))}")
    for field in ("class", "symmetry"):
        if new.get(field) != old.get(field):
            fail(f"the {field} is {' '.join(new.get(field, ['none']))}, "
                 f"release {RELEASE} has {' '.join(old.get(field, ['none']))}")

    # Compare the pin sets.
    old_pins = {pin["name"]: pin for pin in old["pins"]}
    new_pins = {pin["name"]: pin for pin in new["pins"]}
    if len(new_pins) != len(new["pins"]):
        fail(f"{lef_path} gives a pin twice")
    missing = [name for name in old_pins if name not in new_pins]
    added = [name for name in new_pins if name not in old_pins]
    for name in missing[:REPORTED]:
        fail(f"pin {name} of release {RELEASE} is missing")
    for name in added[:REPORTED]:
        fail(f"pin {name} is not in release {RELEASE}")
    if len(missing) > REPORTED or len(added) > REPORTED:
        fail(f"{len(missing)} pins missing and {len(added)} added in all")

    # Compare the order of the pins both have.
    old_order = [pin["name"] for pin in old["pins"] if pin["name"] in new_pins]
    new_order = [pin["name"] for pin in new["pins"] if pin["name"] in old_pins]
    moved = [(place, found, expected) for place, (found, expected) in enumerate(zip(new_order, old_order), 1)
             if found != expected]
    for place, found, expected in moved[:REPORTED]:
        fail(f"pin order differs at place {place}: pin {found} stands where release {RELEASE} has {expected}")
    if len(moved) > REPORTED:
        fail(f"pin order differs at {len(moved)} places in all")

    # Compare each pin's kind and shapes.
    for name in old_order:
        old_pin, new_pin = old_pins[name], new_pins[name]
        for field in ("direction", "use"):
            if new_pin[field] != old_pin[field]:
                fail(f"pin {name} has {field} {new_pin[field]}, release {RELEASE} has {old_pin[field]}")
        compare_ports(name, old_pin["ports"], new_pin["ports"])

    if failures:
        print(f"abstract: FAIL {lef_path} differs from release {RELEASE} in {len(failures)} "
              f"place{'s' if len(failures) > 1 else ''}")
        return 1
    supply = sum(1 for pin in new["pins"] if pin["use"] in SUPPLY_USES)
    print(f"abstract: outline {' x '.join(new['size'])} um and {len(new['pins'])} pins ({supply} supply) "
          f"match release {RELEASE}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--write", metavar="TABLE", help="write the pin table of the abstract")
    action.add_argument("--compare", metavar="TABLE", help="compare the abstract with this pin table")
    parser.add_argument("--lef", required=True, help="abstract of the block")
    arguments = parser.parse_args()

    try:
        macro = read_lef(arguments.lef)
        if arguments.write:
            write_table(macro, arguments.write, arguments.lef)
            supply = sum(1 for pin in macro["pins"] if pin["use"] in SUPPLY_USES)
            print(f"abstract: wrote {arguments.write} with macro {macro['name']} and {len(macro['pins'])} pins "
                  f"({supply} supply)")
            return 0
        table = read_table(arguments.compare)
    except (OSError, Unreadable) as error:
        print(f"abstract: FAIL cannot read the abstract or the table: {error}")
        return 1
    return compare(table, macro, arguments.lef)


if __name__ == "__main__":
    sys.exit(main())
