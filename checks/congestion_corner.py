#!/usr/bin/env python3
"""Crowded gcell edges of a congestion report, in all and over a corner"""

import argparse
import re
import sys

EDGE = re.compile(r"comment: capacity:(\d+) usage:(\d+)[^\n]*\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--window", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    try:
        text = open(args.report).read()
    except OSError as error:
        sys.exit(f"congestion: FAIL cannot read {args.report}: {error}")
    blocks = text.count("violation type:")
    edges = [tuple(map(float, match.groups())) for match in EDGE.finditer(text)]
    if len(edges) != blocks:
        sys.exit(f"congestion: FAIL {args.report} has {blocks} entries, {len(edges)} of them readable")

    x0, y0, x1, y1 = args.window
    corner = [edge for edge in edges if edge[2] < x1 and edge[4] > x0 and edge[3] < y1 and edge[5] > y0]
    print(f"congestion: {args.label or args.report}: {len(edges)} crowded edges, {len(corner)} of them over "
          f"({x0:g}, {y0:g}) - ({x1:g}, {y1:g})")
    for capacity, usage, ex0, ey0, ex1, ey1 in corner:
        print(f"congestion:   edge ({ex0:.2f}, {ey0:.2f}) - ({ex1:.2f}, {ey1:.2f}), usage {usage:.0f} of {capacity:.0f}")


if __name__ == "__main__":
    main()
