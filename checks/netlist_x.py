#!/usr/bin/env python3
"""Four-state reset run of the testbench on a gate netlist"""

import argparse
import json
import os
import re
import sys
from collections import deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import write_cells  # noqa: E402

CONTROLS = ("s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "m_axis_tuser")
# The outputs are checked from this rising edge after core_rst_n first rises, counting the first edge that sees
# it high as one.
SETTLE_EDGES = 10
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
DECLARATION = re.compile(r"^\s*(?:module|input|output|inout|wire|reg|assign|endmodule)\b")
MODULE = re.compile(r"^module\s+(\w+)\b(.*?)^endmodule\b", re.M | re.S)
OUTPUT = re.compile(r"\boutput\s+(?:(?:reg|wire|logic)\s+)?(?:\[[^\]]*\]\s*)?(\w+(?:\s*,\s*\w+)*)")
KEYWORDS = {"input", "output", "inout"}


def say(text):
    print(f"netlist-x: {text}", flush=True)


def stop(text):
    say(f"FAIL {text}")
    sys.exit(1)


# netlist

def cell_outputs(paths):
    """Return the output pins of each module in the model files."""
    outputs = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in MODULE.finditer(text):
            names = {name.strip() for found in OUTPUT.findall(match.group(2)) for name in found.split(",")}
            outputs.setdefault(match.group(1), names - KEYWORDS)
    return outputs


def read_netlist(text, outputs):
    """Return the instances with their pins, the driver of each net and the loads on it."""
    instances = {}
    drivers = {}
    loads = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if DECLARATION.match(match.group(0)):
            continue
        if cell not in outputs:
            if cell.startswith(("TAPCELL", "FILLER", "DECAP")):
                continue
            stop(f"no model gives the outputs of {cell}, which {name} uses")
        pins = dict(CONNECTION.findall(body))
        instances[name] = {"cell": cell, "pins": pins, "start": match.start(3), "end": match.end(3)}
        for pin, net in pins.items():
            if not net:
                continue
            if pin in outputs[cell]:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    return instances, drivers, loads


def is_register(cell):
    return cell.startswith(("SDF", "DFF", "DHL", "DLL", "ICG", "fakeregfile"))


def reset_nets(instances, loads, port, active):
    """Follow the reset port through buffers, inverters and registers, with each net's value when reset is off."""
    quiet = {port: 1 if active == "low" else 0}
    queue = deque([port])
    while queue:
        net = queue.popleft()
        for name, pin in loads.get(net, []):
            cell = instances[name]["cell"]
            pins = instances[name]["pins"]
            if cell.startswith(("BUF", "HB")):
                found = [(pins.get("Y"), quiet[net])]
            elif cell.startswith("INV"):
                found = [(pins.get("Y"), 1 - quiet[net])]
            elif is_register(cell) and pin == "D":
                found = [(pins.get("QN"), 1 - quiet[net]), (pins.get("Q"), quiet[net])]
            else:
                continue
            for output, value in found:
                if output and output not in quiet:
                    quiet[output] = value
                    queue.append(output)
    return quiet


def tie_reset(text, register, port, active, outputs):
    """Tie the reset pins nearest to a register's data input to their value when reset is off."""
    instances, drivers, loads = read_netlist(text, outputs)
    names = [name for name in instances if name.lstrip("\\").startswith(register + "$")
             or name.lstrip("\\") == register]
    if len(names) != 1:
        stop(f"{len(names)} registers in the netlist are named {register}")
    flop = instances[names[0]]
    if "D" not in flop["pins"]:
        stop(f"{names[0]} has no data input")
    quiet = reset_nets(instances, loads, port, active)

    # Search the data cone level by level, and take the reset pins of the first level that has any.
    level = [flop["pins"]["D"]]
    seen = set(level)
    tied = []
    while level and not tied:
        following = []
        for net in level:
            driver = drivers.get(net)
            if driver is None:
                continue
            name, _ = driver
            gate = instances[name]
            if is_register(gate["cell"]):
                continue
            for pin, source in gate["pins"].items():
                if pin in outputs[gate["cell"]]:
                    continue
                if source in quiet:
                    tied.append((name, pin, source, quiet[source]))
                elif source not in seen:
                    seen.add(source)
                    following.append(source)
        level = following
    if not tied:
        stop(f"no reset reaches the data input of {names[0]}")

    # Rewrite the gates from the end of the text, so that the earlier places stay valid.
    for name in sorted({item[0] for item in tied}, key=lambda gate_name: -instances[gate_name]["start"]):
        gate = instances[name]
        body = text[gate["start"]:gate["end"]]
        for _, pin, source, value in [item for item in tied if item[0] == name]:
            body, count = re.subn(rf"\.{pin}\s*\(\s*{re.escape(source)}\s*\)", f".{pin}(1'b{value})", body)
            if count != 1:
                stop(f"pin {pin} of {name} could not be tied")
            output = next(net for port, net in gate["pins"].items() if port in outputs[gate["cell"]])
            fanout = ", ".join(sorted({load for load, _ in loads.get(output, [])}))
            say(f"{register}: reset pin {pin} of {name} ({gate['cell']}) tied to {value}, the gate drives {fanout}")
        text = text[:gate["start"]] + body + text[gate["end"]:]
    return text


# bench

def write_bench(path, bench_top, settle):
    lines = [
        "// generated by checks/netlist_x.py",
        "`timescale 1ns/1ps",
        "",
        "module netlist_x_tb;",
        f"  {bench_top} bench ();",
        "",
        "  // hold scan off",
        "  initial begin",
        "    force bench.scan_en = 1'b0;",
        "    force bench.scan_in = '0;",
        "  end",
        "",
        "  longint released = -1;",
        "  longint edges = 0;",
        f"  longint first_unknown [{len(CONTROLS)}];",
        f"  longint last_unknown [{len(CONTROLS)}];",
        f"  longint unknown_edges [{len(CONTROLS)}];",
        f"  logic [{len(CONTROLS) - 1}:0] sample;",
        "",
        "  initial begin",
        f"    for (int k = 0; k < {len(CONTROLS)}; k++) begin",
        "      first_unknown[k] = -1;",
        "      last_unknown[k] = -1;",
        "      unknown_edges[k] = 0;",
        "    end",
        "  end",
        "",
        "  // note the edge before the first in which core_rst_n is high",
        "  always @(posedge bench.core_rst_n)",
        "    if (released < 0) released = bench.cycle;",
        "",
        "  // Sample at the falling edge, where the outputs hold what the next rising edge takes.",
        "  always @(negedge bench.core_clk) begin",
        f"    if (released >= 0 && bench.cycle >= released + {settle}) begin",
        f"      sample = {{{', '.join(f'bench.{name}' for name in CONTROLS)}}};",
        "      edges++;",
        f"      for (int k = 0; k < {len(CONTROLS)}; k++) begin",
        f"        if ($isunknown(sample[{len(CONTROLS) - 1} - k])) begin",
        "          if (first_unknown[k] < 0) first_unknown[k] = bench.cycle;",
        "          last_unknown[k] = bench.cycle;",
        "          unknown_edges[k]++;",
        "        end",
        "      end",
        "    end",
        "  end",
        "",
        "  final begin",
        f"    $display(\"netlist-x-window: %0d %0d %0d\", released, released + {settle}, edges);",
    ]
    for index, name in enumerate(CONTROLS):
        lines.append(f"    $display(\"netlist-x-result: {name} %0d %0d %0d\", first_unknown[{index}], "
                     f"last_unknown[{index}], unknown_edges[{index}]);")
    lines += ["  end", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def prepare(args):
    os.makedirs(args.work, exist_ok=True)
    with open(args.design) as handle:
        design = json.load(handle)
    bench = design.get("bench", {})
    reset = design.get("reset", {})
    if not bench.get("files") or not bench.get("top"):
        stop(f"{args.design} names no bench top and files")
    missing = [path for path in bench["files"] + [args.netlist] + args.macro if not os.path.isfile(path)]
    if missing:
        stop(f"missing {', '.join(missing)}")

    with open(args.netlist) as handle:
        text = handle.read()
    if not re.search(rf"^module\s+{design['top']}\b", text, re.M):
        stop(f"{args.netlist} has no module {design['top']}")
    cells = os.path.join(args.work, "cells.v")
    used = write_cells(text, args.models, cells)
    if args.tie_reset:
        outputs = cell_outputs([cells] + args.macro)
        text = tie_reset(text, args.tie_reset, reset.get("port", "core_rst_n"), reset.get("active", "low"), outputs)
    netlist = os.path.join(args.work, "netlist.v")
    with open(netlist, "w") as handle:
        handle.write(f"// generated by checks/netlist_x.py from {args.netlist}\n`timescale 1ns/1ps\n")
        handle.write(text)

    wrapper = os.path.join(args.work, "netlist_x_tb.sv")
    write_bench(wrapper, bench["top"], SETTLE_EDGES)
    with open(os.path.join(args.work, "files.f"), "w") as handle:
        handle.write("// generated by checks/netlist_x.py\n")
        for path in [cells, *args.macro, netlist, *bench["files"], wrapper]:
            handle.write(os.path.abspath(path) + "\n")
    say(f"{len(used)} cell types, bench {bench['top']} from {args.design}, run in {args.work}")
    return 0


# verdict

def read_misses(path):
    misses = {}
    if not path or not os.path.exists(path):
        return misses
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            name, _, reason = line.partition(" ")
            if name not in CONTROLS:
                stop(f"{path}:{number} names {name}, which is not a control output")
            if not reason.strip():
                stop(f"{path}:{number} gives no reason for {name}")
            misses[name] = reason.strip()
    return misses


def judge(args):
    with open(args.log, errors="replace") as handle:
        log = handle.read()
    misses = read_misses(args.misses)
    faults = 0

    window = re.search(r"^netlist-x-window: (-?\d+) (-?\d+) (\d+)$", log, re.M)
    if not window:
        stop(f"{args.log} has no result of the run")
    released, start, edges = map(int, window.groups())
    if released < 0 or edges == 0:
        stop(f"no edge was checked, core_rst_n released at cycle {released}")
    say(f"outputs checked at {edges} edges from cycle {start}, the tenth edge after core_rst_n first rose")

    for name in CONTROLS:
        found = re.search(rf"^netlist-x-result: {name} (-?\d+) (-?\d+) (\d+)$", log, re.M)
        if not found:
            say(f"FAIL no result for {name}")
            faults += 1
            continue
        first, last, count = map(int, found.groups())
        if count == 0:
            say(f"{name} known after reset")
            if name in misses:
                say(f"{name} is listed as a known miss but was known, so the entry can go")
            continue
        text = f"MISS {name} unknown from cycle {first}, at {count} of {edges} edges, the last at cycle {last}"
        if name in misses:
            say(f"{text}, a known miss: {misses[name]}")
        else:
            say(text)
            faults += 1

    errors = re.findall(r"^\[cycle \d+\] ERROR .*$", log, re.M)
    if re.search(r"^BENCH PASS$", log, re.M):
        say("bench passed")
    elif re.search(r"^BENCH FAIL$", log, re.M):
        say(f"bench failed, {len(errors)} errors, the first: {errors[0] if errors else 'none printed'}")
    else:
        say("FAIL the bench did not finish")
        faults += 1
    if faults:
        stop(f"{faults} control outputs unknown after reset or without a result")
    say("PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare", help="write the cell models, the netlist copy and the bench")
    setup.add_argument("--netlist", required=True)
    setup.add_argument("--design", required=True, help="design description whose bench files give the bench")
    setup.add_argument("--work", required=True)
    setup.add_argument("--models", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                        "platforms/asap7/verilog/stdcell"))
    setup.add_argument("--macro", action="append", default=[], help="model of a macro")
    setup.add_argument("--tie-reset", metavar="REGISTER",
                       help="tie the reset off in the data input of this register, to see the run fail")
    verdict = commands.add_parser("judge", help="read the simulation log against the list of known misses")
    verdict.add_argument("--log", required=True)
    verdict.add_argument("--misses", help="known misses, an output and its reason a line")
    args = parser.parse_args()
    return prepare(args) if args.command == "prepare" else judge(args)


if __name__ == "__main__":
    sys.exit(main())
