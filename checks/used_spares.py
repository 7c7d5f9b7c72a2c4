#!/usr/bin/env python3
"""Used spares of a metal-only ECO against the base spare list and the patch"""

import argparse
import json
import re
import sys

SCAN_PINS = {"CLK", "SE", "SI"}


def read_list(path):
    cells = {}
    pins = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "cell" and len(fields) in (7, 8):
                if len(fields) == 8 and fields[7] != "used":
                    sys.exit(f"used_spares: {path}:{number}: unreadable mark {fields[7]}")
                cells[fields[1]] = {"place": fields[2:7], "used": len(fields) == 8}
            elif fields[0] == "pin" and len(fields) == 4:
                pins[(fields[1], fields[2])] = fields[3]
            else:
                sys.exit(f"used_spares: {path}:{number}: unreadable line: {line.strip()}")
    if not cells:
        sys.exit(f"used_spares: {path} lists no spare cell")
    return cells, pins


def expected_net(spare, net):
    island = re.match(r"spare_(\d+)_", spare).group(1)
    if net in ("tiehi", "tielo"):
        return f"spare_{island}_{net}"
    return net


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="spare list of the base layout")
    parser.add_argument("--patch", required=True, help="patch of the ECO (JSON)")
    parser.add_argument("--eco", required=True, help="spare list written by the ECO's rewiring")
    args = parser.parse_args()

    base_cells, base_pins = read_list(args.base)
    eco_cells, eco_pins = read_list(args.eco)
    with open(args.patch) as handle:
        patch = json.load(handle)
    gates = {gate["spare"]: gate for gate in patch["gates"]}
    print(f"used_spares: {args.eco}: {len(eco_cells)} spare cells, {len(gates)} used by {args.patch}")

    faults = []
    for name in sorted(set(base_cells) - set(eco_cells)):
        faults.append(f"{name} is missing from the ECO list")
    for name in sorted(set(eco_cells) - set(base_cells)):
        faults.append(f"{name} is not in the base list")
    for name in sorted(set(gates) - set(base_cells)):
        faults.append(f"the patch uses {name}, which is no spare of the base list")

    for name in sorted(set(base_cells) & set(eco_cells)):
        base, eco = base_cells[name], eco_cells[name]
        if eco["place"] != base["place"]:
            faults.append(f"{name} is {' '.join(eco['place'])}, was {' '.join(base['place'])}")
        if base["used"]:
            faults.append(f"{name} is marked used in the base list")
        if eco["used"] != (name in gates):
            faults.append(f"{name} is {'marked' if eco['used'] else 'not marked'} used, "
                          f"but the patch {'uses' if name in gates else 'does not use'} it")
        pin_names = sorted(pin for cell, pin in base_pins if cell == name)
        if sorted(pin for cell, pin in eco_pins if cell == name) != pin_names:
            faults.append(f"{name} has other pins in the ECO list")
            continue
        connected = {}
        if name in gates:
            gate = gates[name]
            master = eco["place"][0]
            if gate["master"] != master:
                faults.append(f"{name} is a {master}, the patch takes it for a {gate['master']}")
            connected = {pin: expected_net(name, net) for pin, net in gate["pins"].items()}
            for pin in sorted(set(connected) - set(pin_names)):
                faults.append(f"the patch connects {name}/{pin}, which {master} does not have")
            if master.startswith("SDFH"):
                for pin in sorted(set(connected) & SCAN_PINS):
                    faults.append(f"the patch moves {name}/{pin}, which a spare flop keeps")
        for pin in pin_names:
            listed = eco_pins[(name, pin)]
            wanted = connected.get(pin, base_pins[(name, pin)])
            if listed != wanted:
                faults.append(f"{name}/{pin} is on {listed}, should be on {wanted}")

    for fault in faults[:20]:
        print(f"used_spares: FAIL {fault}")
    if faults:
        print(f"used_spares: FAILED, {len(faults)} fault{'s' if len(faults) > 1 else ''}")
        return 1
    print(f"used_spares: {len(eco_cells) - len(gates)} unused spares as in the base list, "
          f"{len(gates)} used ones in place with their pins as the patch says")
    return 0


if __name__ == "__main__":
    sys.exit(main())
