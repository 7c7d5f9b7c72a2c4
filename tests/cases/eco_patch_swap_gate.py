#!/usr/bin/env python3
"""Gate netlist with one gate's function changed"""

import argparse
import collections
import re
import sys

# Masters with the same pins and another function
SWAPS = {
    "AND2x2": "OR2x2", "OR2x2": "AND2x2",
    "AND3x1": "OR3x1", "OR3x1": "AND3x1",
    "NAND2x1": "NOR2x1", "NOR2x1": "NAND2x1",
    "XOR2x2": "XNOR2x2", "XNOR2x2": "XOR2x2",
    "AO21x1": "OA21x2", "OA21x2": "AO21x1",
    "AO22x1": "OA22x2", "OA22x2": "AO22x1",
}
OUTPUT_PINS = {"Y", "QN", "CON", "SN", "H", "L"}
INSTANCE = re.compile(r"^(\s*)(\w+)(\s+)(\\\S+|\S+)(\s*\()")
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--register", required=True, help="register whose data cone holds the gate to change")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        lines = handle.read().split("\n")

    # Read each instance's master, pins and first line
    instances = {}
    drivers = {}
    current = None
    for number, line in enumerate(lines):
        match = INSTANCE.match(line)
        if match and match.group(2) not in ("module", "input", "output", "wire", "assign"):
            current = match.group(4)
            instances[current] = {"master": match.group(2), "line": number, "pins": {}}
        if current:
            for pin, net in PIN.findall(line):
                instances[current]["pins"][pin] = net
                if pin in OUTPUT_PINS:
                    drivers[net] = current
            if ");" in line:
                current = None
    register = instances.get(args.register)
    if register is None:
        sys.exit(f"swap_gate: {args.netlist} has no instance {args.register}")

    # Walk back from the register's D until a gate with a swap
    queue = collections.deque([register["pins"]["D"]])
    seen = set()
    while queue:
        net = queue.popleft()
        name = drivers.get(net)
        if name is None or name in seen:
            continue
        seen.add(name)
        master = instances[name]["master"]
        stem, _, flavour = master.partition("_ASAP7_75t_")
        if stem in SWAPS:
            new_master = f"{SWAPS[stem]}_ASAP7_75t_{flavour}"
            number = instances[name]["line"]
            lines[number] = lines[number].replace(master, new_master, 1)
            with open(args.out, "w") as handle:
                handle.write("\n".join(lines))
            print(f"swap_gate: {name} ({master}) is now a {new_master}, {len(seen)} gates behind {args.register} D")
            return
        queue.extend(net for pin, net in instances[name]["pins"].items() if pin not in OUTPUT_PINS)
    sys.exit(f"swap_gate: no gate with a swap behind {args.register}")


if __name__ == "__main__":
    main()
