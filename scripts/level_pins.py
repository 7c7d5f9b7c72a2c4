#!/usr/bin/env python3
"""Pin script of a level in another outline, from qrd's pin script"""

import argparse
import re
import sys

EDGE_DEPTH = 0.042
# track pitch of the pin layers along their edge: M4 runs east-west, M5 north-south
PITCH = {"M4": 0.048, "M5": 0.048}
STREAMS = {"west": ("u_in_mem0", "u_in_mem1"), "east": ("u_out_mem0", "u_out_mem1")}
MACRO_HEIGHT = {"u_in_mem0": "fakeregfile_128x64", "u_in_mem1": "fakeregfile_128x64",
                "u_out_mem0": "fakeregfile_128x64", "u_out_mem1": "fakeregfile_128x64"}
PIN = re.compile(r"^place_pin -pin_name (\S+) -layer (M\d) -location \{(\S+) (\S+)\} -pin_size \{(\S+) (\S+)\}$")


def read_settings(paths):
    settings = {}
    for path in paths:
        for line in open(path):
            match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*$", line)
            if match:
                value = match.group(2)
                settings[match.group(1)] = value[1:-1] if value.startswith("{") else value
    return settings


def number(settings, name):
    if name not in settings:
        sys.exit(f"pins: FAIL the settings lack {name}")
    return float(settings[name])


def macro_height(lef, master):
    text = open(lef).read()
    match = re.search(rf"MACRO {master}\b.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S)
    if not match:
        sys.exit(f"pins: FAIL {lef} has no size for {master}")
    return float(match.group(2))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="qrd's pin script")
    parser.add_argument("--reference-settings", required=True, nargs="+", help="qrd's settings, shared file first")
    parser.add_argument("--settings", required=True, nargs="+", help="the level's settings, shared file first")
    parser.add_argument("--lef", required=True, help="LEF of the memories at the west and east edges")
    parser.add_argument("--escape", type=float, default=2.0, help="least room in um between a stream and a halo")
    parser.add_argument("out")
    args = parser.parse_args()

    before = read_settings(args.reference_settings)
    after = read_settings(args.settings)
    old_width, old_height = number(before, "die_width"), number(before, "die_height")
    width, height = number(after, "die_width"), number(after, "die_height")
    margin, row_height, halo = number(after, "core_margin"), number(after, "row_height"), number(after, "macro_halo")
    rows = int((height - 2 * margin) / row_height + 1e-6)
    core_ly, core_uy = margin, margin + rows * row_height

    # read qrd's pins and sort them to their edges
    pins = {"west": [], "east": [], "south": []}
    for line in open(args.reference):
        if line.startswith("#") or not line.strip():
            continue
        match = PIN.match(line.strip())
        if not match:
            sys.exit(f"pins: FAIL {args.reference} has a line that is not a plain place_pin: {line.strip()}")
        name, layer, x, y, size_x, size_y = match.groups()
        x, y = float(x), float(y)
        if abs(x - EDGE_DEPTH) < 1e-6:
            edge = "west"
        elif abs(x - (old_width - EDGE_DEPTH)) < 1e-6:
            edge = "east"
        elif abs(y - EDGE_DEPTH) < 1e-6:
            edge = "south"
        else:
            sys.exit(f"pins: FAIL {name} at {x} {y} is on no edge of the west, east or south")
        pins[edge].append([name, layer, x, y, size_x, size_y])
    print(f"pins: {sum(len(group) for group in pins.values())} signal pins read from {args.reference}: "
          + ", ".join(f"{len(group)} {edge}" for edge, group in pins.items()))

    # Move each stream as a whole, by whole tracks, to the middle of the stretch between its edge's memories, which
    # the floorplan places flush with the core's bottom and snapped to a row below its top.
    lines = []
    for edge, (north, south) in STREAMS.items():
        group = pins[edge]
        pitch = {PITCH[pin[1]] for pin in group}
        if len(pitch) != 1:
            sys.exit(f"pins: FAIL the {edge} pins lie on layers of different pitch")
        pitch = pitch.pop()
        north_height = macro_height(args.lef, MACRO_HEIGHT[north])
        south_height = macro_height(args.lef, MACRO_HEIGHT[south])
        north_y = core_ly + int((core_uy - north_height - core_ly) / row_height + 1e-6) * row_height
        low, high = core_ly + south_height + halo, north_y - halo
        first, last = min(pin[3] for pin in group), max(pin[3] for pin in group)
        shift = round(((low + high) / 2 - (first + last) / 2) / pitch) * pitch
        room = (first + shift - low, high - last - shift)
        print(f"pins: {edge} stream {first + shift:.3f} to {last + shift:.3f} um, moved {shift:+.3f} um, "
              f"{room[0]:.2f} um above the halo of {south} and {room[1]:.2f} um below that of {north}")
        if min(room) < args.escape:
            sys.exit(f"pins: FAIL the {edge} stream leaves {min(room):.2f} um to a halo, under {args.escape} um")
        x = EDGE_DEPTH if edge == "west" else width - EDGE_DEPTH
        for name, layer, _, y, size_x, size_y in group:
            lines.append((name, layer, x, y + shift, size_x, size_y))

    # Keep clock, reset and scan at their offsets from the middle of the south edge.
    group = pins["south"]
    pitch = PITCH[group[0][1]]
    shift = round((width - old_width) / 2 / pitch) * pitch
    first, last = min(pin[2] for pin in group), max(pin[2] for pin in group)
    print(f"pins: south pins {first + shift:.3f} to {last + shift:.3f} um, moved {shift:+.3f} um, "
          f"middle of the edge {width / 2:.3f} um")
    for name, layer, x, _, size_x, size_y in group:
        lines.append((name, layer, x + shift, EDGE_DEPTH, size_x, size_y))

    with open(args.out, "w") as handle:
        handle.write(f"# generated by scripts/level_pins.py from {args.reference} for a {width:g} x {height:g} um "
                     f"outline; do not edit\n")
        for name, layer, x, y, size_x, size_y in sorted(lines):
            handle.write(f"place_pin -pin_name {name} -layer {layer} -location {{{round(x, 3):g} {round(y, 3):g}}} "
                         f"-pin_size {{{size_x} {size_y}}}\n")
    print(f"pins: {len(lines)} signal pins written to {args.out}")


if __name__ == "__main__":
    main()
