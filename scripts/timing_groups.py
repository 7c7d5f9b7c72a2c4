#!/usr/bin/env python3
"""Group setup endpoints by the cause that the specification's speed-grade section gives them.

Reads one or more tables written by flow/timing_groups.tcl (endpoint, startpoint, slack in ps) and prints, for each
group, the endpoints that miss the clock and the worst slack. Every endpoint falls into exactly one group: the first
rule that matches names it. An endpoint that no rule names counts as 'other'. A table with a line that can't be read,
or no endpoint at all, fails.
"""

import argparse
import re
import sys

# group, then a test on (endpoint, startpoint); the first match wins
GROUPS = [
    ("register-file word clock gates", lambda e, s: re.match(r"u_regfile\.word\[\d+\]\.u_clock_gate\.u_icg/", e)),
    ("register-file reads", lambda e, s: re.match(r"u_regfile\.word\[\d+\]\.storage_q", s)),
    ("column memory write masks", lambda e, s: re.match(r"u_col_mem\d\.macro\.u_macro/wmask_in", e)),
    ("sequencer program decode", lambda e, s: re.match(r"u_seq\.(cycle|frame)\[", s)),
    ("output unit's norm squares", lambda e, s: re.match(r"u_out\.(square_|norm_)", e)),
    ("multiply-accumulate products", lambda e, s: re.match(r"u_mac\.", e)),
    ("angle unit", lambda e, s: re.match(r"u_angle\.", e)),
    ("lane rotators", lambda e, s: re.match(r"g_lane\[\d+\]\.u_lane\.u_rotator_", e)),
    ("scan enable and reset to registers", lambda e, s: s in ("scan_en", "core_rst_n")),
    ("scan chain inputs", lambda e, s: e.endswith("/SI")),
]
OTHER = "other"
CONTROL_PORTS = ("scan_en", "core_rst_n")


def read_signoff(path):
    """Setup slacks of a sign-off timing table (sta.tsv of one mode and corner), in ns there."""
    rows = []
    try:
        table = open(path)
    except OSError as error:
        sys.exit(f"groups: FAIL cannot read {path}: {error}")
    with table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != "max":
                continue
            if len(fields) != 7:
                sys.exit(f"groups: FAIL {path}:{number}: can't read a slack line of {len(fields)} fields")
            try:
                slack = float(fields[4]) * 1000.0
            except ValueError:
                sys.exit(f"groups: FAIL {path}:{number}: slack '{fields[4]}' is not a number")
            rows.append((fields[5], fields[6], slack))
    if not rows:
        sys.exit(f"groups: FAIL {path} holds no setup slack")
    return rows


def read_table(path):
    if path.endswith("sta.tsv"):
        return read_signoff(path)
    rows = []
    try:
        table = open(path)
    except OSError as error:
        sys.exit(f"groups: FAIL cannot read {path}: {error}")
    with table:
        for number, line in enumerate(table, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#") or line.startswith("endpoint\t"):
                continue
            fields = line.split("\t")
            if len(fields) != 3:
                sys.exit(f"groups: FAIL {path}:{number}: can't read '{line}'")
            try:
                slack = float(fields[2])
            except ValueError:
                sys.exit(f"groups: FAIL {path}:{number}: slack '{fields[2]}' is not a number")
            rows.append((fields[0], fields[1], slack))
    if not rows:
        sys.exit(f"groups: FAIL {path} holds no endpoint")
    return rows


def group_of(endpoint, startpoint):
    for name, test in GROUPS:
        if test(endpoint, startpoint):
            return name
    return OTHER


def summarize(rows, shift, control_shift):
    figures = {name: [0, None] for name, _ in GROUPS}
    figures[OTHER] = [0, None]
    for endpoint, startpoint, slack in rows:
        slack += shift
        if startpoint in CONTROL_PORTS:
            slack += control_shift
        entry = figures[group_of(endpoint, startpoint)]
        if slack < 0:
            entry[0] += 1
        entry[1] = slack if entry[1] is None else min(entry[1], slack)
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("tables", nargs="+", help="label=table.tsv, one column each; a sign-off sta.tsv is read too; "
                        "table.tsv@S,C adds S ps to that column's slacks and C ps besides to those from the controls")
    parser.add_argument("--limit", type=float, default=150.0, help="slack up to which the tables list endpoints, ps")
    parser.add_argument("--shift", type=float, default=0.0, help="ps added to every slack, as for another period")
    parser.add_argument("--control-shift", type=float, default=0.0,
                        help="ps added besides to paths from scan_en and core_rst_n, for their own budget")
    parser.add_argument("--rst", action="store_true", help="print an RST list-table")
    args = parser.parse_args()

    columns = []
    for item in args.tables:
        if "=" not in item:
            sys.exit(f"groups: FAIL '{item}' is not label=table")
        label, path = item.split("=", 1)
        shift, control_shift = args.shift, args.control_shift
        if "@" in path:
            path, shifts = path.rsplit("@", 1)
            try:
                values = [float(value) for value in shifts.split(",")]
            except ValueError:
                sys.exit(f"groups: FAIL '{shifts}' is not shift[,control shift] in ps")
            shift = values[0]
            control_shift = values[1] if len(values) > 1 else 0.0
        columns.append((label, summarize(read_table(path), shift, control_shift)))

    def cell(entry):
        count, worst = entry
        if worst is None:
            return f"0, above +{args.limit:.0f}"
        return f"{count}, {worst:+.1f}"

    names = [name for name, _ in GROUPS] + [OTHER]
    if args.rst:
        print(".. list-table::\n   :header-rows: 1\n")
        print("   * - group (endpoints short, worst slack in ps)")
        for label, _ in columns:
            print(f"     - {label}")
        for name in names:
            print(f"   * - {name}")
            for _, figures in columns:
                print(f"     - {cell(figures[name])}")
    else:
        width = max(len(n) for n in names)
        print("groups: " + " " * width + "".join(f" | {label:>18}" for label, _ in columns))
        for name in names:
            print(f"groups: {name:<{width}}" + "".join(f" | {cell(f[name]):>18}" for _, f in columns))
        totals = []
        for label, figures in columns:
            totals.append(sum(entry[0] for entry in figures.values()))
        print(f"groups: {'all endpoints short':<{width}}" + "".join(f" | {t:>18}" for t in totals))


if __name__ == "__main__":
    main()
