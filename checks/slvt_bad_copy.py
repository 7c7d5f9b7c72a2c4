#!/usr/bin/env python3
"""Write a bad copy of a DEF for the SLVT check: standard cells turned from RVT or LVT to SLVT, in the order of the
COMPONENTS section, until the SLVT share first exceeds the given share"""

import argparse
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
COMPONENT = re.compile(r"^(\s*-\s+\S+\s+)(\S+?_ASAP7_75t_)(R|L|SL)(\s.*)?$", re.S)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--share", type=float, required=True, help="SLVT share to exceed, as a fraction")
    args = parser.parse_args()

    with open(args.def_file) as handle:
        lines = handle.readlines()
    try:
        start = next(i for i, line in enumerate(lines) if line.startswith("COMPONENTS "))
        end = next(i for i, line in enumerate(lines) if line.startswith("END COMPONENTS"))
    except StopIteration:
        raise SystemExit(f"slvt bad copy: {args.def_file} has no COMPONENTS section")

    cells = []
    slvt = 0
    for index in range(start + 1, end):
        match = COMPONENT.match(lines[index])
        if not match or PHYSICAL.match(match.group(2)):
            continue
        cells.append(index)
        slvt += match.group(3) == "SL"
    if not cells:
        raise SystemExit(f"slvt bad copy: {args.def_file} holds no standard cells")

    turned = 0
    for index in cells:
        if slvt / len(cells) > args.share:
            break
        match = COMPONENT.match(lines[index])
        if match.group(3) == "SL":
            continue
        lines[index] = match.group(1) + match.group(2) + "SL" + (match.group(4) or "")
        slvt += 1
        turned += 1
    if slvt / len(cells) <= args.share:
        raise SystemExit(f"slvt bad copy: {args.def_file} cannot exceed {100 * args.share:.0f}% SLVT")

    with open(args.out, "w") as handle:
        handle.writelines(lines)
    print(f"slvt bad copy: {turned} cells turned to SLVT, {100 * slvt / len(cells):.3f}% of {len(cells)} in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
