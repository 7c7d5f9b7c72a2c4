#!/usr/bin/env python3
"""Crowded gcell edges of a congestion report, in all and over a corner"""

import argparse
import os
import re
import sys

EDGE = re.compile(r"comment: capacity:(\d+) usage:(\d+)[^\n]*\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")

# the stage's own line for each route, with the overflow that the route returned
ROUTE_LINES = {
    "first": re.compile(r"^route: overflow (\d+) after the first global route$", re.M),
    "final": re.compile(r"^route: overflow (\d+) after repair$", re.M),
    "probe": re.compile(r"^route: overflow (\d+) with a reserve of ", re.M),
}


def logged_overflow(log, label):
    """Overflow of the labelled route as the stage's log gives it; stop unless exactly one line gives it."""
    if label not in ROUTE_LINES:
        sys.exit(f"congestion: FAIL {label or 'a route'}: no route line is known for this label "
                 f"(known: {', '.join(ROUTE_LINES)})")
    try:
        text = open(log).read()
    except OSError as error:
        sys.exit(f"congestion: FAIL {label}: cannot read {log}: {error}")
    figures = ROUTE_LINES[label].findall(text)
    if len(figures) != 1:
        sys.exit(f"congestion: FAIL {label}: no report, and {log} has {len(figures)} lines with the route's overflow")
    return int(figures[0])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--window", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--label", default="")
    parser.add_argument("--log", help="log of the route's stage; without a report, it must give the route no overflow")
    args = parser.parse_args()

    # The router writes no report when no edge overflows, so a missing report stands only where the log says so.
    if args.log and not os.path.exists(args.report):
        overflow = logged_overflow(args.log, args.label)
        if overflow:
            sys.exit(f"congestion: FAIL {args.label}: no report, but {args.log} gives an overflow of {overflow}")
        print(f"congestion: {args.label}: no report, and {args.log} gives an overflow of 0, so no edge overflowed")
        return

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
