#!/usr/bin/env python3
"""Count the inverters that follow flip-flops in a mapped netlist, and why each stays.

An inverter on a flip-flop's QN gives the stored value. It can go only where every reader of the flip-flop could take
QN instead, so each flip-flop is put in one of three classes: its QN feeds only inverters (the readers want the stored
value alone), QN feeds inverters and other cells too (both values are read), or QN feeds no inverter. The readers on
each side are counted by cell kind and pin, and the flip-flops by module.
"""

import argparse
import collections
import re
import sys

CELL = re.compile(r"^\s+(\w+)\s+(\\\S+|\S+)\s+\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "rdata_out"}


def kind(master):
    return re.sub(r"(x\d\w*)?_ASAP7_75t_\w+$", "", master)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", type=int, default=12, help="how many reader kinds and modules to list")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    instances = {}
    readers = collections.defaultdict(list)
    for master, name, pins in CELL.findall(text):
        connections = {pin: net.strip() for pin, net in PIN.findall(pins)}
        instances[name] = (master, connections)
        for pin, net in connections.items():
            if pin not in OUTPUTS:
                readers[net].append((name, master, pin))
    flops = {name: entry for name, entry in instances.items() if entry[0].startswith(("DFF", "SDF"))}
    if not flops:
        raise SystemExit(f"flop_inverters: {args.netlist} holds no flip-flop")
    cells = len(instances)
    inverters = sum(1 for master, _ in instances.values() if master.startswith("INV"))

    classes = collections.Counter()
    modules = collections.defaultdict(collections.Counter)
    inverted_side = collections.Counter()
    direct_side = collections.Counter()
    after_flops = 0
    for name, (master, connections) in flops.items():
        if "QN" not in connections:
            raise SystemExit(f"flop_inverters: {name} ({master}) has no QN connection")
        on_qn = readers[connections["QN"]]
        behind = [reader for reader in on_qn if reader[1].startswith("INV")]
        direct = [reader for reader in on_qn if not reader[1].startswith("INV")]
        after_flops += len(behind)
        label = "inverter only" if behind and not direct else "both values read" if behind else "no inverter"
        classes[label] += 1
        module = re.sub(r"\[\d+\]", "[]", name.lstrip("\\").split("$")[0]).rsplit(".", 1)[0]
        modules[module][label] += 1
        if behind:
            for reader in direct:
                direct_side[f"{kind(reader[1])}.{reader[2]}"] += 1
            for inverter in behind:
                for reader in readers[instances[inverter[0]][1]["Y"]]:
                    inverted_side[f"{kind(reader[1])}.{reader[2]}"] += 1

    print(f"flop_inverters: {args.netlist}")
    print(f"flop_inverters: {cells} cells, {len(flops)} flip-flops, {inverters} inverters, "
          f"{after_flops} of them on a flip-flop's QN ({100 * after_flops / cells:.1f}% of the cells)")
    for label in ("inverter only", "both values read", "no inverter"):
        print(f"flop_inverters: {classes[label]:6d} flip-flops, {label}")
    print("flop_inverters: readers of the stored value (behind the inverter), by cell and pin:")
    for name, count in inverted_side.most_common(args.top):
        print(f"  {count:6d}  {name}")
    print("flop_inverters: readers of QN beside an inverter, by cell and pin:")
    for name, count in direct_side.most_common(args.top):
        print(f"  {count:6d}  {name}")
    print("flop_inverters: flip-flops by module (inverter only / both values read / no inverter):")
    ranked = sorted(modules.items(), key=lambda item: -sum(item[1].values()))
    for module, counts in ranked[:args.top]:
        print(f"  {module:40s} {counts['inverter only']:5d} {counts['both values read']:5d} {counts['no inverter']:5d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
