#!/usr/bin/env python3
"""Design file of a speed grade: the block's design file with the grade's clock and constraint files."""

import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="the block's design file")
    parser.add_argument("grade", help="the grade file, which sets core_clk_period in ps")
    parser.add_argument("out")
    args = parser.parse_args()

    text = open(args.grade).read()
    periods = re.findall(r"^set core_clk_period ([0-9.]+)\s*$", text, flags=re.M)
    if len(periods) != 1:
        sys.exit(f"grade: FAIL {args.grade} sets core_clk_period {len(periods)} times")
    period_ns = float(periods[0]) / 1000.0

    design = json.load(open(args.design))
    clocks = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
    if len(clocks) != 1:
        sys.exit(f"grade: FAIL {args.design} has {len(clocks)} entries for core_clk")
    clocks[0]["period_ns"] = period_ns
    clocks[0]["target_ns"] = period_ns
    sdc = design["flow"]["sdc"]
    if len(sdc) != 2 or not sdc[0].startswith("grades/"):
        sys.exit(f"grade: FAIL {args.design} does not read a grade file ahead of the constraints")
    sdc[0] = args.grade

    with open(args.out, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")
    print(f"grade: {args.out} at {period_ns:g} ns with {args.grade}")


if __name__ == "__main__":
    main()
