#!/usr/bin/env python3
"""Metal-only ECO patch on spare cells"""

import argparse
import collections
import heapq
import json
import os
import re
import sys
import time
import types

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_patch as base  # noqa: E402

# free spare cells of these kinds may carry a patch; ties give its constants
SPARE_KINDS = ("INVx1_ASAP7_75t_L", "NAND2x1_ASAP7_75t_L", "NOR2x1_ASAP7_75t_L", "AOI22x1_ASAP7_75t_L",
               "OAI22x1_ASAP7_75t_L", "BUFx4f_ASAP7_75t_SL", "SDFHx1_ASAP7_75t_L")
TIE_KINDS = {"1'b1": "TIEHIx1_ASAP7_75t_L", "1'b0": "TIELOx1_ASAP7_75t_L"}

# fan-in depth searched for nets to re-drive, from the changed compare points
SEARCH_DEPTH = 10

START = time.time()


def say(message):
    print(f"metal_eco: {message}", flush=True)


def fail(message):
    print(f"metal_eco: FAIL {message}", flush=True)
    sys.exit(2)


def elapsed():
    return f"{time.time() - START:.1f} s"


# Spare list and placement

def read_spares(path):
    spares = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "cell" and len(fields) == 7:
                name, master, x, y = fields[1], fields[2], float(fields[3]), float(fields[4])
                match = re.fullmatch(r"spare_(\d+)_\w+", name)
                if not match:
                    fail(f"{path}: spare {name} has no island number")
                spares[name] = {"master": master, "x": x, "y": y, "island": int(match.group(1)), "pins": {}}
            elif fields[0] == "pin" and len(fields) == 4:
                if fields[1] not in spares:
                    fail(f"{path}: pin of an unlisted spare: {line.strip()}")
                spares[fields[1]]["pins"][fields[2]] = fields[3]
            elif fields[0] == "used" and len(fields) == 2:
                if fields[1] not in spares:
                    fail(f"{path}: unlisted spare marked used: {fields[1]}")
                spares[fields[1]]["used"] = True
            else:
                fail(f"{path}: unreadable line: {line.strip()}")
    if not spares:
        fail(f"{path} lists no spare cell")
    return spares


def island_ties(spares):
    ties = collections.defaultdict(dict)
    for spare in spares.values():
        for constant, master in TIE_KINDS.items():
            if spare["master"] == master:
                kind = "tiehi" if constant == "1'b1" else "tielo"
                ties[spare["island"]][constant] = f"spare_{spare['island']:02d}_{kind}"
    return ties


def read_positions(path):
    """Lower-left corner of every placed component, in um, by netlist name."""
    positions = {}
    inside = False
    unit = 1000.0
    placed = re.compile(r"^\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                unit = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = placed.match(line)
                if match:
                    positions[match.group(1).replace("\\", "")] = (int(match.group(2)) / unit,
                                                                  int(match.group(3)) / unit)
    if not positions:
        fail(f"{path} places no component")
    return positions


def read_high_nets(path, top_layer):
    """Nets with wiring above top_layer, whose wires a reroute on the lower layers could not give back."""
    allowed = {f"M{level}" for level in range(1, top_layer + 1)} | {f"V{level}" for level in range(0, top_layer)}
    via_layers = re.compile(r"VIA(\d)(\d)")
    high = set()
    inside = False
    name = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            fields = line.split()
            if fields and fields[0] == "-":
                name = fields[1].replace("\\", "")
            for token in fields:
                if re.fullmatch(r"M\d", token) and token not in allowed:
                    high.add(name)
                match = via_layers.match(token)
                if match and max(int(match.group(1)), int(match.group(2))) > top_layer:
                    high.add(name)
    return high


# Patch module

def read_module(path, library):
    module = base.read_verilog(path)
    gates = []
    for master, name, connections in module.instances:
        cell = library.get(master)
        if cell is None:
            fail(f"{path}: {name} is a {master}, which no Liberty file describes")
        pins = {}
        for pin, nets in connections.items():
            if len(nets) != 1:
                fail(f"{path}: {name}/{pin} takes {len(nets)} nets")
            pins[pin] = nets[0]
        gates.append({"name": name, "master": master, "pins": pins, "cell": cell})
    return module, gates


def count_kinds(path, gates, spares, near):
    """Stop on a kind that no island has, or that the near islands hold too few of."""
    needed = collections.Counter(gate["master"] for gate in gates)
    free = collections.Counter(spare["master"] for spare in spares.values() if not spare.get("used"))
    close = collections.Counter(spare["master"] for spare in spares.values()
                                if not spare.get("used") and spare["island"] in near)
    say(f"{path}: {len(gates)} gates; by kind, needed / free in islands {', '.join(map(str, near))} / free in all")
    faults = []
    for master in sorted(needed):
        say(f"  {master:24s} {needed[master]:3d} / {close[master]:3d} / {free[master]:3d}")
        if master not in SPARE_KINDS or free[master] == 0:
            faults.append(f"{master} is needed {needed[master]} times, and no island has one")
        elif needed[master] > close[master]:
            faults.append(f"{master} is needed {needed[master]} times, and the near islands hold {close[master]}")
    for fault in faults:
        print(f"metal_eco: FAIL {fault}", flush=True)
    if faults:
        sys.exit(2)
    return needed


def register_outputs(gate, state, mask):
    """Output patterns of a patch register from the pattern of its state."""
    cell = gate["cell"]
    tree = base.parse_function(cell.ff["next_state"])
    inputs = base.tree_pins(tree)
    data = [pin for pin in inputs if pin not in (base.SCAN_ENABLE_PIN, base.SCAN_INPUT_PIN)][0]
    functional = base.substitute(tree, {base.SCAN_ENABLE_PIN: 0})
    held = {pin: 0 for pin in inputs}
    held[data] = 1
    inverted = 1 - base.truth(functional, inputs, held)
    states = cell.ff["states"]
    levels = {states[0]: 1 ^ inverted}
    if len(states) > 1:
        levels[states[1]] = inverted
    values = {}
    for pin in cell.outputs:
        if pin in gate["pins"]:
            function = cell.functions[pin]
            same = base.truth(function, base.tree_pins(function), levels)
            values[gate["pins"][pin]] = state if same else state ^ mask
    return values


def evaluate_module(module, gates, inputs, states, mask):
    """Patterns of the module's nets from its input and register patterns; None where an input is unknown."""
    values = {bit: None for direction, bits in module.ports.values() if direction == "input" for bit in bits}
    values.update(inputs)
    values["1'b0"] = 0
    values["1'b1"] = mask
    for gate in gates:
        if gate["cell"].kind() == "flop":
            values.update(register_outputs(gate, states[gate["name"]], mask))
    pending = [gate for gate in gates if gate["cell"].kind() != "flop"]
    while pending:
        left = []
        for gate in pending:
            cell = gate["cell"]
            ready = all(gate["pins"][pin] in values for pin in cell.inputs if pin in gate["pins"])
            if not ready:
                left.append(gate)
                continue
            for pin in cell.outputs:
                function, _, pins = cell.function(pin)
                arguments = [values[gate["pins"][item]] for item in pins]
                values[gate["pins"][pin]] = None if None in arguments else function(mask, *arguments)
        if len(left) == len(pending):
            fail(f"the patch module has a loop or an undriven net at {left[0]['name']}")
        pending = left
    return values


# Taps: database nets of a given function of registers

def tap_pattern(expression, points):
    """Pattern of a tap written with reg(NAME), port(BIT), inv(X), mux(SELECT, ONE, ZERO), & and |."""
    mask = points.mask

    def point(key):
        if key not in points.index:
            fail(f"tap {expression!r} names {key}, which the database does not have")
        return points.patterns[points.index[key]]

    names = {
        "reg": lambda name: point(f"reg:{name}"),
        "port": lambda name: point(f"in:{name}"),
        "inv": lambda value: value ^ mask,
        "mux": lambda select, one, zero: (select & one) | (select ^ mask) & zero,
    }
    try:
        return eval(expression, {"__builtins__": {}}, names)
    except (SyntaxError, NameError, TypeError) as error:
        fail(f"tap {expression!r} cannot be read: {error}")


def buffer_depth(design, net):
    """Buffers and inverters between a net and the cell or port that starts it."""
    depth = 0
    while depth < 64:
        through = design.through_buffer(net)
        if not through:
            return depth
        net = through[0]
        depth += 1
    return depth


# Re-drive search on the database's simulated values

class Search:
    def __init__(self, reference, database):
        self.reference = reference
        self.database = database
        self.position = {node: order for order, node in enumerate(database.topo)}
        self.users = collections.defaultdict(list)
        for node, (_, inputs, _) in enumerate(database.nodes):
            for net in inputs:
                self.users[net].append(node)
        self.points_of = collections.defaultdict(list)
        for key, net in database.compare.items():
            if key in reference.compare:
                self.points_of[net].append(key)
        self.values = list(database.values)

    def changed(self):
        return [key for net, keys in self.points_of.items() for key in keys
                if self.values[net] != self.reference.values[self.reference.compare[key]]]

    def cone(self, roots, depth):
        seen = set()
        frontier = list(roots)
        for _ in range(depth):
            following = []
            for net in frontier:
                if net in seen:
                    continue
                seen.add(net)
                if self.database.kind[net] == base.NODE:
                    following.extend(self.database.nodes[self.database.driver[net]][1])
            frontier = following
        return seen

    def trial(self, net, value, mask):
        """Compare points that a new value on net mends and breaks."""
        changed = {net: value}
        heap = [(self.position[node], node) for node in self.users[net]]
        heapq.heapify(heap)
        done = set()
        while heap:
            _, node = heapq.heappop(heap)
            if node in done:
                continue
            done.add(node)
            function, inputs, output = self.database.nodes[node]
            result = function(mask, *[changed.get(item, self.values[item]) for item in inputs])
            if result != changed.get(output, self.values[output]):
                changed[output] = result
                for user in self.users[output]:
                    heapq.heappush(heap, (self.position[user], user))
        mended, broken = [], []
        for item, result in changed.items():
            for key in self.points_of.get(item, []):
                wanted = self.reference.values[self.reference.compare[key]]
                if result == wanted and self.values[item] != wanted:
                    mended.append(key)
                elif result != wanted:
                    broken.append(key)
        return mended, broken, changed


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def centre(places):
    return (sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))


# Assignment of the patch's gates to free spares, nearest first

def assign(gates, fixed_places, spares, label):
    nets_of = collections.defaultdict(list)
    for gate in gates:
        for pin, net in gate["pins"].items():
            nets_of[net].append(gate["name"])
    place = {}
    for gate in gates:
        anchors = [place for net in gate["pins"].values() for place in fixed_places.get(net, [])]
        place[gate["name"]] = centre(anchors) if anchors else None
    known = [item for item in place.values() if item]
    if not known:
        fail(f"{label}: no gate of the patch touches a placed cell")
    middle = centre(known)
    for name in place:
        place[name] = place[name] or middle

    def settle(fixed):
        for _ in range(30):
            for gate in gates:
                if gate["name"] in fixed:
                    continue
                anchors = []
                for net in gate["pins"].values():
                    anchors.extend(fixed_places.get(net, []))
                    anchors.extend(place[other] for other in nets_of[net] if other != gate["name"])
                if anchors:
                    place[gate["name"]] = centre(anchors)

    chosen = {}
    taken = {name for name, spare in spares.items() if spare.get("used")}
    settle(chosen)
    order = sorted(gates, key=lambda gate: -sum(len(fixed_places.get(net, [])) for net in gate["pins"].values()))
    for gate in order:
        free = [(distance(place[gate["name"]], (spare["x"], spare["y"])), name) for name, spare in spares.items()
                if spare["master"] == gate["master"] and name not in taken]
        if not free:
            fail(f"{label}: no free {gate['master']} is left for {gate['name']}")
        reach, name = min(free)
        taken.add(name)
        chosen[gate["name"]] = (name, reach)
        place[gate["name"]] = (spares[name]["x"], spares[name]["y"])
        settle(chosen)
    return chosen


def check_kinds_only(args):
    library = base.read_liberty(args.liberty, set(SPARE_KINDS) | set(TIE_KINDS.values()) | module_masters(args))
    _, gates = read_module(args.module, library)
    spares = read_spares(args.spares)
    count_kinds(args.module, gates, spares, args.near)
    say(f"{args.module}: every kind is on the near islands")


def module_masters(args):
    return {master for master, _, _ in base.read_verilog(args.module).instances}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", help="patch settings (JSON): module, taps, re-driven inputs, near islands")
    parser.add_argument("--module", help="patch logic in spare kinds (with --check-kinds)")
    parser.add_argument("--near", type=int, nargs="*", default=[], help="near islands (with --check-kinds)")
    parser.add_argument("--check-kinds", action="store_true", help="only count the module's kinds against the islands")
    parser.add_argument("--reference", help="gate netlist of the patched RTL")
    parser.add_argument("--database", help="netlist of the routed database")
    parser.add_argument("--def", dest="def_file", help="DEF of the routed database, for the cells' places")
    parser.add_argument("--spares", required=True, help="spare list of the routed database")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of every cell")
    parser.add_argument("--out", help="patch for the rewiring stage (JSON)")
    parser.add_argument("--report", help="readable record of the patch")
    parser.add_argument("--seed", default="1", help="seed of the simulation patterns")
    args = parser.parse_args()

    if args.check_kinds:
        if not args.module or not args.near:
            fail("--check-kinds needs --module and --near")
        check_kinds_only(args)
        return
    for option in ("config", "reference", "database", "def_file", "out", "report"):
        if not getattr(args, option):
            fail(f"--{option.replace('_file', '')} is needed")
    with open(args.config) as handle:
        config = json.load(handle)
    near = config["near_islands"]
    prefix = config.get("prefix", "eco")

    # Read the netlists, the cells, the spares and the module
    say(f"reading {args.reference} and {args.database}")
    reference_netlist = base.read_verilog(args.reference)
    database_netlist = base.read_verilog(args.database)
    module_file = config["module"]
    masters = {master for netlist in (reference_netlist, database_netlist) for master, _, _ in netlist.instances}
    masters |= {master for master, _, _ in base.read_verilog(module_file).instances}
    library = base.read_liberty(args.liberty, masters)
    module, gates = read_module(module_file, library)
    spares = read_spares(args.spares)
    ties = island_ties(spares)

    # Count the patch by kind before anything else
    count_kinds(module_file, gates, spares, near)

    # Compare the database with the reference by function
    options = types.SimpleNamespace(constants={"scan_en": 0}, constant=["scan_en=0"], unchecked_output=["scan_out"])
    sweep, result = base.compare(reference_netlist, database_netlist, library, options, args.seed, "database")
    changed = result["differ"] + result["unproved"]
    unexpected = [key for key in changed if not any(base.glob(pattern, key) for pattern in config["expect"])]
    extra = [key for key in result["extra"] if not key.startswith("reg:spare_")]
    missing = [key for key in result["missing"] if key[4:] not in config.get("registers", {}).values()]
    if unexpected or extra or missing:
        for key in (unexpected + missing)[:10]:
            say(f"unexpected change: {key}")
        fail(f"{len(unexpected)} unexpected changes, {len(extra)} database-only points that are no spare flop, "
             f"{len(missing)} reference-only points that the patch does not make")
    say(f"{len(changed)} compare points change: {base.summarize([key[4:] for key in changed], 8)}; "
        f"{len(result['extra'])} unused spare flops left out ({elapsed()})")

    reference, database = sweep.reference, sweep.database
    points = sweep.points
    mask = points.mask

    # Each register of the patch stands for a new register of the reference, on a spare flip-flop
    registers = config.get("registers", {})
    flops = [gate["name"] for gate in gates if gate["cell"].kind() == "flop"]
    if sorted(flops) != sorted(registers):
        fail(f"the patch's registers {flops} and the configured ones {sorted(registers)} differ")
    new_registers = sorted(key[4:] for key in result["missing"])
    if sorted(registers.values()) != new_registers:
        fail(f"the reference's new registers {new_registers} are not the patch's {sorted(registers.values())}")
    states = {name: points.patterns[points.index[f"reg:{registers[name]}"]] for name in flops}

    # Find the tapped nets by function
    positions = read_positions(args.def_file)
    top_layer = config.get("top_layer", 5)
    high = read_high_nets(args.def_file, top_layer)
    say(f"{len(high)} nets of the database have wiring above M{top_layer}; the patch touches none of them")
    island_places = [(spare["x"], spare["y"]) for spare in spares.values() if spare["island"] in near]
    near_centre = centre(island_places)
    inputs = {}
    taps = {}
    for port, expression in config["taps"].items():
        pattern = tap_pattern(expression, points)
        equal = [net for net, value in enumerate(database.values) if value == pattern
                 and database.kind[net] == base.NODE and database.names[net] not in high]
        if not equal:
            fail(f"no database net wired on M{top_layer} or below carries {port} = {expression}")

        def driver_place(net):
            cell = database.node_cells[database.driver[net]][0]
            return positions.get(cell, near_centre)

        best = min(equal, key=lambda net: (buffer_depth(database, net), distance(driver_place(net), near_centre),
                                           database.names[net]))
        taps[port] = best
        inputs[port] = pattern
    say(f"{len(taps)} taps found by function, nearest copies taken")

    # Find each re-driven net: its new value mends compare points and breaks none
    search = Search(reference, database)
    redriven = {}
    originals = {}
    remaining = set(search.changed())
    for item in config["redrive"]:
        roots = [database.compare[key] for key in remaining]
        candidates = sorted(search.cone(roots, SEARCH_DEPTH))
        found = []
        for net in candidates:
            if database.kind[net] != base.NODE or database.names[net] in high:
                continue
            trial_inputs = dict(inputs)
            trial_inputs.update(originals)
            trial_inputs[item["input"]] = search.values[net]
            value = evaluate_module(module, gates, trial_inputs, states, mask).get(item["output"])
            if value is None:
                fail(f"output {item['output']} depends on an input found later")
            if value == search.values[net]:
                continue
            mended, broken, changes = search.trial(net, value, mask)
            if mended and not broken:
                loads = database.loads[net]
                places = [positions.get(cell, near_centre) for cell, _ in loads]
                reach = max(distance(place, near_centre) for place in places) if places else 0.0
                found.append((-len(mended), len(loads), reach, database.names[net], net, value, changes))
        if not found:
            fail(f"no database net takes {item['input']} -> {item['output']} without breaking a compare point")
        found.sort()
        _, loads, reach, name, net, value, changes = found[0]
        say(f"re-drive {name} ({loads} loads, {reach:.1f} um from the near islands) with {item['output']}: "
            f"mends {-found[0][0]} compare points; {len(found) - 1} other candidates")
        originals[item["input"]] = search.values[net]
        redriven[item["input"]] = net
        for changed_net, changed_value in changes.items():
            search.values[changed_net] = changed_value
        remaining = set(search.changed())
    if remaining:
        fail(f"{len(remaining)} compare points still differ after the re-drives: "
             f"{base.summarize([key[4:] for key in remaining], 6)}")
    final_inputs = dict(inputs)
    final_inputs.update(originals)
    module_values = evaluate_module(module, gates, final_inputs, states, mask)
    for gate in gates:
        if gate["name"] in registers:
            data = module_values.get(gate["pins"]["D"])
            wanted = reference.values[reference.registers[registers[gate["name"]]]["data"]]
            if data != wanted:
                fail(f"the patch register {gate['name']} does not take the next state of {registers[gate['name']]}")

    # Name every net of the patch
    outputs = {item["output"]: item["input"] for item in config["redrive"]}
    net_names = {}
    for port, net in taps.items():
        net_names[port] = database.names[net]
    for port, net in redriven.items():
        net_names[port] = database.names[net]
    for gate in gates:
        for pin, net in gate["pins"].items():
            if net not in net_names and net not in TIE_KINDS:
                net_names[net] = f"{prefix}_{re.sub(r'[^A-Za-z0-9_]', '_', net)}"

    # Places of each net's cells outside the patch
    fixed_places = collections.defaultdict(list)
    for port, net in list(taps.items()) + list(redriven.items()):
        cell = database.node_cells[database.driver[net]][0]
        fixed_places[port].append(positions.get(cell, near_centre))
    for output, port in outputs.items():
        for cell, _ in database.loads[redriven[port]]:
            fixed_places[output].append(positions.get(cell, near_centre))

    chosen = assign(gates, fixed_places, spares, module_file)
    touched = {f"spare_{spares[spare]['island']:02d}_{kind}" for spare, _ in chosen.values() for kind in ("tiehi", "tielo")}
    spare_connections = {name: connections for _, name, connections in database_netlist.instances}
    for gate in gates:
        if gate["name"] in registers:
            spare = chosen[gate["name"]][0]
            for pin in gate["cell"].outputs:
                if pin in gate["pins"]:
                    own = spare_connections[spare].get(pin) or []
                    if len(own) != 1:
                        fail(f"spare flip-flop {spare} has no net on {pin}")
                    net_names[gate["pins"][pin]] = own[0]
                    touched.add(own[0])
    if touched & high:
        fail(f"the patch changes nets wired above M{top_layer}: {', '.join(sorted(touched & high))}")

    # Patch list: the spares' new connections, the moved loads, the cells left without a load
    patch_gates = []
    new_nets = sorted({net_names[net] for gate in gates for net in gate["pins"].values()
                       if net not in TIE_KINDS and net_names[net].startswith(prefix + "_")})
    for gate in gates:
        spare, reach = chosen[gate["name"]]
        pins = {}
        for pin, net in gate["pins"].items():
            pins[pin] = {"1'b1": "tiehi", "1'b0": "tielo"}[net] if net in TIE_KINDS else net_names[net]
        patch_gates.append({"gate": gate["name"], "spare": spare, "master": gate["master"],
                            "island": spares[spare]["island"], "reach_um": round(reach, 2), "pins": pins})
    rewire = []
    for output, port in outputs.items():
        net = redriven[port]
        for cell, pin in database.loads[net]:
            rewire.append({"instance": cell, "pin": pin, "from": database.names[net], "to": net_names[output]})

    # Apply the patch to a copy of the database netlist and prove it equal to the reference
    spare_pins = {}
    for entry in patch_gates:
        island = entry["island"]
        spare_pins[entry["spare"]] = {pin: ties[island]["1'b1" if net == "tiehi" else "1'b0"]
                                      if net in ("tiehi", "tielo") else net for pin, net in entry["pins"].items()}
    moved = {(entry["instance"], entry["pin"]): entry["to"] for entry in rewire}
    patched = base.Netlist(args.database + " (patched)")
    patched.top = database_netlist.top
    patched.ports = database_netlist.ports
    patched.widths = database_netlist.widths
    patched.aliases = database_netlist.aliases
    stands_for = {chosen[gate][0]: registers[gate] for gate in registers}
    for master, name, connections in database_netlist.instances:
        connections = dict(connections)
        if name in spare_pins:
            for pin, net in spare_pins[name].items():
                connections[pin] = [net]
        for pin in list(connections):
            if (name, pin) in moved:
                connections[pin] = [moved[(name, pin)]]
        patched.instances.append([master, stands_for.get(name, name), connections])
    say(f"proving the patched database equal to the reference ({elapsed()})")
    _, proof = base.compare(reference_netlist, patched, library, options, args.seed, "patched")
    left = proof["differ"] + proof["unproved"] + proof["missing"]
    extra = [key for key in proof["extra"] if not key.startswith("reg:spare_")]
    if len(proof["extra"]) != len(result["extra"]) - len(registers):
        fail(f"{len(proof['extra'])} spare flip-flops are left out of the proof, not {len(result['extra']) - len(registers)}")
    if left or extra:
        for key in left[:10]:
            say(f"still different: {key}")
        fail(f"the patched database differs from the reference in {len(left)} compare points")
    say(f"patched database: {len(proof['equal'])} compare points equal, {len(proof['extra'])} unused spare flops "
        f"left out")

    # Cells whose every output lost its loads stay in place and are listed
    loads = collections.Counter()
    for master, name, connections in patched.instances:
        cell = library.get(master)
        if cell is None:
            continue
        for pin, nets in connections.items():
            if pin not in cell.outputs:
                loads.update(nets)
    for _, (direction, bits) in patched.ports.items():
        if direction == "output":
            loads.update(bits)
    dead = []
    for master, name, connections in database_netlist.instances:
        cell = library.get(master)
        if cell is None or name in spare_pins or cell.kind() not in ("logic",):
            continue
        outputs_of = [net for pin in cell.outputs for net in connections.get(pin, [])]
        if outputs_of and all(loads[net] == 0 for net in outputs_of) \
                and any(database.loads[database.index[net]] for net in outputs_of if net in database.index):
            dead.append(name)

    patch = {"gates": patch_gates, "nets": new_nets, "rewire": rewire, "dead": dead,
             "taps": {port: database.names[net] for port, net in taps.items()},
             "redriven": {port: database.names[net] for port, net in redriven.items()},
             "registers": {chosen[gate][0]: registers[gate] for gate in registers},
             "changed_points": len(changed)}
    with open(args.out, "w") as handle:
        json.dump(patch, handle, indent=1)
        handle.write("\n")

    # Record
    kinds = collections.Counter(entry["master"] for entry in patch_gates)
    islands = collections.Counter(entry["island"] for entry in patch_gates)
    with open(args.report, "w") as handle:
        handle.write(f"# generated by scripts/metal_eco_patch.py from {args.config}\n")
        handle.write(f"changed compare points: {len(changed)} ({base.summarize([key[4:] for key in changed], 8)})\n")
        for port, net in redriven.items():
            handle.write(f"re-driven: {database.names[net]} ({port}), {len(database.loads[net])} loads moved\n")
        for port, net in taps.items():
            handle.write(f"tap: {port} = {database.names[net]}\n")
        handle.write("gates by kind: " + ", ".join(f"{count} {master}" for master, count in sorted(kinds.items()))
                     + "\n")
        handle.write("gates by island: " + ", ".join(f"{count} in {island}" for island, count
                                                   in sorted(islands.items())) + "\n")
        for entry in patch_gates:
            handle.write(f"gate {entry['gate']} {entry['master']} -> {entry['spare']} "
                         f"({entry['reach_um']:.1f} um from its estimate)\n")
        for gate in registers:
            handle.write(f"register: {registers[gate]} on {chosen[gate][0]}\n")
        handle.write(f"dead cells: {len(dead)}{': ' + ' '.join(dead) if dead else ''}\n")
        handle.write(f"proof: {len(proof['equal'])} compare points equal to the reference\n")
    say(f"{len(patch_gates)} gates on islands {', '.join(map(str, sorted(islands)))}; {len(rewire)} pins moved; "
        f"{len(dead)} dead cells; written {args.out} ({elapsed()})")
    base.SOLVER.close()


if __name__ == "__main__":
    main()
