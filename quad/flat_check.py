#!/usr/bin/env python3
"""Judge the trial top's timing sessions of one level against the flat-timing bounds, and write the report.

The sessions (quad/timing.tcl) leave one results file each in TIMING: shares_func_C, alone_M_C, flat_M_C and
views_M_C for the corners C in SS, FF and the modes M in func, shift. The level's sign-off timing (SIGNOFF/timing/M/C/
sta.tsv) gives the sign-off port slacks that the report sets beside the flat ones. Every bound prints its own failure
line, 'flat: FAIL <bound>: ...'; a missing file, section or unparsed line stops the check as a failure.
"""
import argparse
import os
import re
import sys

CORNERS = ("SS", "FF")
MODES = ("func", "shift")
CARRIERS = 4
INSIDE_TOLERANCE = 0.5   # ps, flat against alone
SPREAD_BOUND = 10.0      # ps, the instances' mean flop arrivals
VIEWS_TOLERANCE = 3.0    # ps, views against flat on every port

# the block's port groups, by the name of the instance pin behind each top port
GROUPS = (
    ("s_axis", "in", re.compile(r"s_axis_t(data|valid|last|user)")),
    ("s_axis_tready", "out", re.compile(r"s_axis_tready")),
    ("m_axis", "out", re.compile(r"m_axis_t(data|valid|last|user)")),
    ("m_axis_tready", "in", re.compile(r"m_axis_tready")),
    ("core_rst_n", "in", re.compile(r"core_rst_n")),
    ("scan_en", "in", re.compile(r"scan_en")),
    ("scan_in", "in", re.compile(r"scan_in")),
    ("scan_out", "out", re.compile(r"scan_out")),
)


class Failure(Exception):
    pass


def words(line):
    """Split a Tcl list line of the results files: braces group, nothing else is quoted."""
    found = []
    depth = 0
    current = ""
    for char in line.strip():
        if char == "{":
            if depth:
                current += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                current += char
        elif char == " " and not depth:
            if current:
                found.append(current)
            current = ""
        else:
            current += char
    if depth:
        raise Failure(f"unbalanced braces in: {line.strip()}")
    if current:
        found.append(current)
    return found


def number(text, where):
    if text == "INF":
        return None
    try:
        return float(text)
    except ValueError:
        raise Failure(f"{where}: '{text}' is no number")


def load(folder, name):
    path = os.path.join(folder, name + ".txt")
    if not os.path.exists(path):
        raise Failure(f"{path} is missing, so its session has not run")
    lines = []
    with open(path) as handle:
        for line in handle:
            if line.strip():
                lines.append(words(line))
    counts = [line for line in lines if line[0] == "annotation"]
    if len(counts) != 1 or len(counts[0]) != 4:
        raise Failure(f"{path} lacks its annotation line")
    return counts + [line for line in lines if line[0] != "annotation"]


def group_of(port):
    pin = re.sub(r"^c\d_", "", port)
    for name, _, pattern in GROUPS:
        if pattern.match(pin):
            return name
    raise Failure(f"top port {port} is in no group")


def carrier_of(port):
    found = re.match(r"^c(\d)_", port)
    if found:
        return int(found.group(1))
    if port.startswith("scan_in"):
        return 0
    if port.startswith("scan_out"):
        return CARRIERS - 1
    return None


def signoff_ports(path):
    """Worst setup and hold slack in ps of sign-off's endpoints whose worst path starts or ends at a port."""
    if not os.path.exists(path):
        raise Failure(f"{path} is missing: run the level's sign-off first")
    worst = {}
    seen = 0
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            seen += 1
            if len(fields) != 7:
                raise Failure(f"{path}: unparsed slack line: {line.strip()}")
            delay, _, _, slack, endpoint, startpoint = fields[1:]
            check = "setup" if delay == "max" else "hold"
            port = endpoint if "/" not in endpoint else startpoint if "/" not in startpoint else None
            if port is None:
                continue
            key = (group_of(port), check)
            value = float(slack) * 1000.0
            if key not in worst or value < worst[key]:
                worst[key] = value
    if not seen:
        raise Failure(f"{path} has no slack lines")
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timing", required=True, help="folder of the sessions' results")
    parser.add_argument("--signoff", required=True, help="the level's sign-off folder")
    parser.add_argument("--report", required=True, help="report to write")
    parser.add_argument("--level", required=True)
    parser.add_argument("--copy", default="", help="judge the results of this bad copy where it has them")
    arguments = parser.parse_args()

    out = []
    faults = []

    def say(text=""):
        out.append(text)

    def fail(bound, text):
        faults.append(f"flat: FAIL {bound}: {text}")

    def session(name):
        if arguments.copy:
            copied = os.path.join(arguments.timing, f"{name}_{arguments.copy}.txt")
            if os.path.exists(copied):
                return load(arguments.timing, f"{name}_{arguments.copy}")
        return load(arguments.timing, name)

    try:
        say(f"Flat timing of four instances of {arguments.level} in the trial top qrd_quad"
            + (f", bad copy {arguments.copy}" if arguments.copy else ""))
        say()

        # annotation
        say("Annotation: drivers whose nets reach a load and lack parasitics, in full or in part")
        for corner in CORNERS:
            for mode in MODES:
                for side in ("flat", "views"):
                    lines = session(f"{side}_{mode}_{corner}")
                    none, partial, unloaded = (int(value) for value in lines[0][1:4])
                    say(f"  {side:5s} {mode:5s} {corner}: {none} without, {partial} in part, {unloaded} drivers"
                        " without a load left out")
                    if none or partial:
                        names = [line[2] for line in lines if line[0] == "unannotated"][:3]
                        fail("annotation", f"{side} {mode} at {corner}: {none} drivers with loads have no parasitics"
                             f" and {partial} have them in part, first {', '.join(names)}")
        say()

        # the top's clock at the pins and the instances' flops
        say("Clock: the top's arrival at each core_clk pin (views), and each instance's mean flop arrival"
            " (flat, midway between early and late)")
        for corner in CORNERS:
            shares = session(f"shares_func_{corner}")
            pins = {int(line[1]): (float(line[2]), float(line[3])) for line in shares if line[0] == "pin_clock"}
            if len(pins) != CARRIERS:
                raise Failure(f"shares_func_{corner} lacks the clock at the pins")
            for mode in MODES:
                flat = session(f"flat_{mode}_{corner}")
                means = {}
                for line in flat:
                    if line[0] == "carrier_clock":
                        means[int(line[1])] = (float(line[2]) + float(line[3])) / 2
                if len(means) != CARRIERS:
                    raise Failure(f"flat_{mode}_{corner} lacks the instances' clock")
                spread = max(means.values()) - min(means.values())
                say(f"  {corner} {mode:5s}: pins " + ", ".join(f"u_carrier{k} {pins[k][0]:.1f}"
                                                            for k in range(CARRIERS))
                    + " ps; flops " + ", ".join(f"u_carrier{k} {means[k]:.1f}" for k in range(CARRIERS))
                    + f" ps; spread {spread:.1f} ps (at most {SPREAD_BOUND:.0f})")
                if spread > SPREAD_BOUND:
                    fail("clock between instances", f"{mode} at {corner}: the instances' mean flop arrivals differ by"
                         f" {spread:.1f} ps, over {SPREAD_BOUND:.0f} ps")
        say()

        # inside: flat against alone
        say(f"Inside each instance: worst slack, flat against the level alone on the same SPEF (within"
            f" {INSIDE_TOLERANCE} ps)")
        say(f"  {'corner':6s} {'mode':5s} {'check':5s} {'alone':>9s} " + " ".join(f"{'u_carrier%d' % k:>11s}"
                                                                      for k in range(CARRIERS)) + "  largest")
        for corner in CORNERS:
            for mode in MODES:
                alone = {(line[1], line[2]): number(line[3], "alone")
                         for line in load(arguments.timing, f"alone_{mode}_{corner}") if line[0] == "inside"}
                flat = {(line[1], line[2]): number(line[3], "flat")
                        for line in session(f"flat_{mode}_{corner}") if line[0] == "inside"}
                for check in ("setup", "hold"):
                    if ("alone", check) not in alone:
                        raise Failure(f"alone_{mode}_{corner} lacks the {check} inside")
                    reference = alone[("alone", check)]
                    values = []
                    largest = 0.0
                    for carrier in range(CARRIERS):
                        key = (str(carrier), check)
                        if key not in flat:
                            raise Failure(f"flat_{mode}_{corner} lacks the {check} inside u_carrier{carrier}")
                        values.append(flat[key])
                        difference = flat[key] - reference
                        largest = max(largest, abs(difference))
                        if abs(difference) > INSIDE_TOLERANCE:
                            fail("inside against alone", f"u_carrier{carrier} {check} in {mode} at {corner} is"
                                 f" {flat[key]:.2f} ps flat and {reference:.2f} ps alone, {difference:+.2f} ps apart,"
                                 f" over {INSIDE_TOLERANCE} ps")
                        if check == "setup" and corner == "SS" and flat[key] < 0:
                            fail("paths", f"u_carrier{carrier} misses setup inside by {flat[key]:.2f} ps in {mode}"
                                 f" at {corner}")
                        if check == "hold" and flat[key] < 0:
                            fail("paths", f"u_carrier{carrier} misses hold inside by {flat[key]:.2f} ps in {mode}"
                                 f" at {corner}")
                    say(f"  {corner:6s} {mode:5s} {check:5s} {reference:9.2f} "
                        + " ".join(f"{value:11.2f}" for value in values) + f"  {largest:7.2f}")
                    joint_alone = {(line[1], line[2]): number(line[3], "alone")
                                   for line in load(arguments.timing, f"alone_{mode}_{corner}")
                                   if line[0] == "inside_joint"}
                    joint_flat = {(line[1], line[2]): number(line[3], "flat")
                                  for line in session(f"flat_{mode}_{corner}") if line[0] == "inside_joint"}
                    if ("alone", check) not in joint_alone or len(joint_flat) != 2 * CARRIERS:
                        raise Failure(f"the sessions of {mode} at {corner} lack the inside paths with joint inputs")
                    say(f"  {'':6s} {'':5s} {'joint':5s} {joint_alone[('alone', check)]:9.2f} "
                        + " ".join(f"{joint_flat[(str(k), check)]:11.2f}" for k in range(CARRIERS))
                        + "  (inputs switching together, reported only)")
        say()

        # ports: flat per carrier beside sign-off, views against flat
        say("Ports: worst slack of each group on each carrier (flat), beside sign-off's worst for the group;"
            " the top's share of the budget (latest over the group's pins)")
        for corner in CORNERS:
            shares = {line[1]: (float(line[3]), float(line[4])) for line in session(f"shares_func_{corner}")
                      if line[0] == "share"}
            for mode in MODES:
                signoff = signoff_ports(os.path.join(arguments.signoff, "timing", mode, corner, "sta.tsv"))
                flat = {line[1]: (number(line[2], "flat port"), number(line[3], "flat port"))
                        for line in session(f"flat_{mode}_{corner}") if line[0] == "port"}
                views = {line[1]: (number(line[2], "views port"), number(line[3], "views port"))
                         for line in session(f"views_{mode}_{corner}") if line[0] == "port"}
                if not flat or not views:
                    raise Failure(f"the flat or views session of {mode} at {corner} lacks its port slacks")
                table = {}
                worst_difference = (0.0, "")
                for port, (setup, hold) in flat.items():
                    group = group_of(port)
                    carrier = carrier_of(port)
                    for check, value in (("setup", setup), ("hold", hold)):
                        if value is None:
                            continue
                        key = (group, check)
                        row = table.setdefault(key, {})
                        for index in ([carrier] if carrier is not None else range(CARRIERS)):
                            if index not in row or value < row[index]:
                                row[index] = value
                        if value < 0 and (check == "hold" or corner == "SS"):
                            fail("paths", f"port {port} misses {check} by {value:.2f} ps in {mode} at {corner}")
                    if port not in views:
                        fail("views against flat", f"port {port} is timed flat only in {mode} at {corner}")
                        continue
                    for check, value, model in (("setup", setup, views[port][0]), ("hold", hold, views[port][1])):
                        if value is None and model is None:
                            continue
                        if value is None or model is None:
                            fail("views against flat", f"port {port} {check} is timed on one side only in {mode}"
                                 f" at {corner}")
                            continue
                        difference = model - value
                        if abs(difference) > abs(worst_difference[0]):
                            worst_difference = (difference, f"{port} {check}")
                        if abs(difference) > VIEWS_TOLERANCE:
                            fail("views against flat", f"port {port} {check} in {mode} at {corner}: views"
                                 f" {model:.2f} ps, flat {value:.2f} ps, {difference:+.2f} ps apart, over"
                                 f" {VIEWS_TOLERANCE} ps")
                for port in views:
                    if port not in flat:
                        fail("views against flat", f"port {port} is timed in the views only in {mode} at {corner}")
                say(f"  {corner} {mode}: views against flat on {len(flat)} ports, largest difference"
                    f" {worst_difference[0]:+.2f} ps ({worst_difference[1]}), at most {VIEWS_TOLERANCE} ps")
                say(f"    {'group':14s} {'check':5s} " + " ".join(f"{'c%d' % k:>8s}" for k in range(CARRIERS))
                    + f" {'sign-off':>9s} {'top share':>10s}")
                for name, direction, _ in GROUPS:
                    for check in ("setup", "hold"):
                        row = table.get((name, check))
                        if not row:
                            continue
                        ports = [port for port in flat if group_of(port) == name and port in shares]
                        share = max(shares[port][0] for port in ports) if check == "setup" and ports else \
                            min(shares[port][1] for port in ports) if ports else None
                        cells = " ".join(f"{row[k]:8.1f}" if k in row else f"{'':8s}" for k in range(CARRIERS))
                        reference = signoff.get((name, check))
                        say(f"    {name:14s} {check:5s} {cells} "
                            + (f"{reference:9.1f}" if reference is not None else f"{'-':>9s}")
                            + (f" {share:10.1f}" if share is not None else f" {'-':>10s}"))
        say()

        # scan_en at each instance
        say("scan_en: the top's arrival at each instance's pin (views, late and early) and the worst scan_en slack"
            " inside each instance (flat, func)")
        for corner in CORNERS:
            arrivals = {line[2]: (float(line[3]), float(line[4])) for line in session(f"shares_func_{corner}")
                        if line[0] == "pin_arrival"}
            inside = {int(line[1]): float(line[2]) for line in session(f"flat_func_{corner}") if line[0] == "scan_en"}
            if len(arrivals) != CARRIERS or len(inside) != CARRIERS:
                raise Failure(f"the sessions at {corner} lack the scan_en arrivals or slacks")
            say(f"  {corner}: " + "; ".join(f"u_carrier{k} {arrivals[f'u_carrier{k}/scan_en'][0]:.1f}/"
                                            f"{arrivals[f'u_carrier{k}/scan_en'][1]:.1f} ps, slack {inside[k]:.1f} ps"
                                            for k in range(CARRIERS)))
        say()

        # joins
        say("Joins: each chain from one instance to the next in shift mode, setup at SS and hold at FF, with the"
            " clock network delay at the launching and the capturing flop")
        for corner, check in (("SS", "setup"), ("FF", "hold")):
            joins = [line for line in session(f"flat_shift_{corner}") if line[0] == "join" and line[3] == check]
            if len(joins) != 3 * 8:
                raise Failure(f"flat_shift_{corner} has {len(joins)} joins for {check}, not 24")
            for line in joins:
                slack = float(line[4])
                if slack < 0:
                    fail("join", f"u_carrier{int(line[1]) - 1} to u_carrier{line[1]} chain {line[2]} misses {check} by"
                         f" {slack:.2f} ps at {corner}; clock {float(line[5]):.1f} ps at launch, {float(line[6]):.1f}"
                         " ps at capture")
            worst = min(joins, key=lambda line: float(line[4]))
            say(f"  {check} at {corner}: worst {float(worst[4]):.1f} ps, u_carrier{int(worst[1]) - 1} to"
                f" u_carrier{worst[1]} chain {worst[2]}, clock {float(worst[5]):.1f} ps at launch and"
                f" {float(worst[6]):.1f} ps at capture")
            if check == "hold":
                for line in joins:
                    say(f"    u_carrier{int(line[1]) - 1} -> u_carrier{line[1]} chain {line[2]}: hold"
                        f" {float(line[4]):7.1f} ps, clock {float(line[5]):6.1f} / {float(line[6]):6.1f} ps")
        say()
    except Failure as failure:
        faults.append(f"flat: FAIL the check could not run: {failure}")

    say(f"{len(faults)} failures" if faults else "flat: PASS, every bound met")
    out.extend(faults)
    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    with open(arguments.report, "w") as handle:
        handle.write("# generated by quad/flat_check.py\n" + "\n".join(out) + "\n")
    print("\n".join(out))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
