#!/usr/bin/env python3
"""Held wiring of a metal-only ECO"""

import argparse
import re
import sys
from collections import Counter

ROUTE_KEYWORDS = {"ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"}


def read_def(path):
    """Split a DEF into its lines outside NETS and its net entries by name."""
    outside = []
    nets = {}
    count = None
    with open(path) as handle:
        lines = iter(handle)
        for line in lines:
            if line.startswith("NETS "):
                count = int(line.split()[1])
                outside.append(line)
                break
            outside.append(line)
        entry = []
        for line in lines:
            if line.startswith("END NETS"):
                outside.append(line)
                break
            entry.append(line)
            if line.rstrip().endswith(";"):
                name = entry[0].split()[1]
                nets[name] = "".join(entry)
                entry = []
        outside.extend(lines)
    if count is None:
        sys.exit(f"held_wiring: FAIL {path} has no NETS section")
    if count != len(nets):
        sys.exit(f"held_wiring: FAIL {path} declares {count} nets and holds {len(nets)}")
    return outside, nets


def section_of(lines, index):
    """Name of the DEF section that holds a line."""
    for line in reversed(lines[: index + 1]):
        if line[:1].isalpha():
            words = line.split()
            return words[1] if words[0] == "END" and len(words) > 1 else words[0]
    return "header"


def plain(name):
    """A net name without the escapes that the database puts before brackets."""
    return name.replace("\\", "")


def read_layers(lef_path, def_outside):
    """Order the tech LEF's layers, and give each via the layers that it spans."""
    layers = []
    vias = {}
    with open(lef_path) as handle:
        via = None
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and via is None and len(words) == 2:
                layers.append(words[1])
            elif words[0] == "VIA" and len(words) >= 2:
                via = words[1]
                vias[via] = set()
            elif via is not None and words[0] == "LAYER":
                vias[via].add(words[1].rstrip(";"))
            elif via is not None and words[0] == "END" and words[1:2] == [via]:
                via = None
    inside = False
    for line in def_outside:
        if line.startswith("VIAS "):
            inside = True
        elif line.startswith("END VIAS"):
            inside = False
        elif inside and line.strip().startswith("- "):
            words = line.split()
            spanned = set(re.findall(r"\+ RECT (\S+)", line))
            if "LAYERS" in words:
                at = words.index("LAYERS")
                spanned.update(words[at + 1 : at + 4])
            vias[words[1]] = spanned
    return layers, vias


def connections(entry):
    head = re.split(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b", entry, maxsplit=1)[0]
    return " ".join(head.strip().rstrip(";").split())


def route_layers(entry, vias):
    """Every routing layer and via of a net entry."""
    words = entry.replace("(", " ( ").replace(")", " ) ").split()
    used = Counter()
    depth = 0
    previous = ""
    for word in words:
        if word == "(":
            depth += 1
        elif word == ")":
            depth -= 1
        elif depth == 0:
            if previous in ROUTE_KEYWORDS:
                used[word] += 1
            elif word in vias:
                used[word] += 1
        previous = word
    return used


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="DEF of the rewired design")
    parser.add_argument("--after", required=True, help="DEF after the routing stage")
    parser.add_argument("--changed", required=True, help="list of the changed nets, one a line")
    parser.add_argument("--lef", required=True, help="technology LEF, for the layer order and the vias")
    parser.add_argument("--top-layer", default="M5", help="highest layer that a changed net may use")
    args = parser.parse_args()

    with open(args.changed) as handle:
        listed = {plain(line.strip()) for line in handle if line.strip() and not line.startswith("#")}
    if not listed:
        sys.exit(f"held_wiring: FAIL {args.changed} names no net")
    print(f"held_wiring: reading {args.before} and {args.after}", flush=True)
    outside_before, nets_before = read_def(args.before)
    outside_after, nets_after = read_def(args.after)
    faults = []

    # cells, pins, blockages and supply nets
    if outside_before != outside_after:
        for index, (old, new) in enumerate(zip(outside_before, outside_after)):
            if old != new:
                faults.append(f"the {section_of(outside_before, index)} section differs at: {old.strip()[:100]}")
                break
        else:
            faults.append("the sections outside NETS differ in length")
    else:
        print(f"held_wiring: {len(outside_before)} lines outside NETS unchanged (cells, pins, supply nets)", flush=True)

    # net names
    for name in sorted(set(nets_before) ^ set(nets_after)):
        faults.append(f"net {name} is only in {'the input' if name in nets_before else 'the output'}")
    changed = {name for name in nets_before if plain(name) in listed}
    for name in sorted(listed - {plain(name) for name in changed}):
        faults.append(f"changed net {name} is not in {args.before}")

    # held nets, entry for entry
    moved = 0
    held = 0
    for name, entry in nets_before.items():
        if name in changed or name not in nets_after:
            continue
        held += 1
        if nets_after[name] != entry:
            moved += 1
            if moved <= 10:
                old = entry.splitlines()
                new = nets_after[name].splitlines()
                first = next((i for i, pair in enumerate(zip(old, new)) if pair[0] != pair[1]), min(len(old), len(new)))
                was = old[first].strip() if first < len(old) else "(end of entry)"
                now = new[first].strip() if first < len(new) else "(end of entry)"
                faults.append(f"held net {name} changed from: {was[:90]} to: {now[:90]}")
    if moved > 10:
        faults.append(f"{moved - 10} more held nets changed")
    if not moved:
        print(f"held_wiring: {held} held nets unchanged", flush=True)

    # changed nets: same pins, routed, and on no layer above the top layer
    layers, vias = read_layers(args.lef, outside_after)
    if args.top_layer not in layers:
        sys.exit(f"held_wiring: FAIL {args.lef} has no layer {args.top_layer}")
    allowed = set(layers[: layers.index(args.top_layer) + 1])
    totals = Counter()
    for name in sorted(changed & set(nets_after)):
        if connections(nets_before[name]) != connections(nets_after[name]):
            faults.append(f"changed net {name} has other pins after routing")
        used = route_layers(nets_after[name], vias)
        if not used:
            faults.append(f"changed net {name} has no wiring")
        for item, count in used.items():
            spanned = vias.get(item, {item})
            if not spanned <= allowed:
                faults.append(f"changed net {name} uses {item} above {args.top_layer}")
            totals[item] += count
    summary = ", ".join(f"{item} {count}" for item, count in sorted(totals.items()))
    print(f"held_wiring: {len(changed)} changed nets, paths and vias: {summary}", flush=True)

    for fault in faults:
        print(f"held_wiring: FAIL {fault}")
    if faults:
        sys.exit(f"held_wiring: FAIL {len(faults)} faults")
    print("held_wiring: PASS every held net, cell and supply net is as it was")


if __name__ == "__main__":
    main()
