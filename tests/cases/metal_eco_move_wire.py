#!/usr/bin/env python3
"""Copy of a routed DEF with one held wire moved."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="routed DEF")
    parser.add_argument("copy", help="DEF to write")
    parser.add_argument("--changed", required=True, help="list of the changed nets, which are left alone")
    parser.add_argument("--offset", type=int, default=36, help="move along x in DEF units (one M3 pitch)")
    args = parser.parse_args()

    with open(args.changed) as handle:
        changed = {line.strip().replace("\\", "") for line in handle if line.strip()}

    # Move the first vertical segment of a routed net that is not a changed one by a whole pitch.
    moved = None
    net = None
    in_nets = False
    with open(args.source) as source, open(args.copy, "w") as copy:
        for line in source:
            if line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                in_nets = False
            elif in_nets and line.startswith("    - "):
                net = line.split()[1]
            elif in_nets and moved is None and net.replace("\\", "") not in changed:
                point = re.search(r"(?:ROUTED|NEW) \S+ \( (-?\d+) -?\d+ \) \( \* -?\d+ \)", line)
                if point:
                    x = int(point.group(1)) + args.offset
                    line = line[: point.start(1)] + str(x) + line[point.end(1) :]
                    moved = (net, line.strip())
            copy.write(line)
    if moved is None:
        sys.exit(f"move_wire: {args.source} has no routed held net")
    print(f"move_wire: moved {moved[0]} by {args.offset} along x: {moved[1]}")


if __name__ == "__main__":
    main()
