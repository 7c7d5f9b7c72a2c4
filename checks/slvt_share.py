#!/usr/bin/env python3
"""SLVT share of the standard cells in a DEF, placed or final"""

import argparse
import collections
import math
import re
import sys

LIMIT = 0.32
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def components(path):
    with open(path) as handle:
        text = handle.read()
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        raise SystemExit(f"slvt: {path} has no COMPONENTS section")
    for line in text[start:end].splitlines()[1:]:
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
        if match:
            yield match.group(1), match.group(2)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--limit", type=float, default=LIMIT)
    args = parser.parse_args()

    counts = collections.Counter()
    for name, master in components(args.def_file):
        if PHYSICAL.match(master):
            continue
        match = FLAVOUR.search(master)
        if match:
            counts[match.group(1)] += 1
        elif not master.startswith("fakeregfile_"):
            raise SystemExit(f"slvt: {name} has an unknown master {master}")

    total = sum(counts.values())
    if total == 0:
        raise SystemExit(f"slvt: {args.def_file} holds no standard cells")
    share = counts["SL"] / total
    allowed = math.floor(args.limit * total)
    print(f"slvt: {total} cells, RVT {counts['R']}, LVT {counts['L']}, SLVT {counts['SL']} ({100 * share:.1f}%), "
          f"at most {allowed} SLVT allowed")
    if share > args.limit:
        print(f"slvt: FAIL, SLVT share is over {100 * args.limit:.0f}% ({100 * share:.3f}%)")
        return 1
    print("slvt: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
