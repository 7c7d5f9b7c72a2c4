#!/usr/bin/env python3
# Static program of one decomposition

import argparse
import hashlib
import itertools
import random
import sys

FRAME = 96
SEED = 93
LATENCY_CORDIC = 9
LATENCY_MAC = 7
LATENCY_NORM = 3
LANES = 3
TAGS = 4
CONTEXTS = 8
RF_WRITE_PORTS = 4
OUT_WORDS = 14

# operand and source codes shared with the RTL
SOURCE_FILE, SOURCE_MEMORY, SOURCE_ZERO, SOURCE_ONE, SOURCE_MINUS_ONE = range(5)
# write-back data codes: lane L result s is 2L + s, then the MAC and the angle unit,
# then the lane results one cycle later
DATA_LANE = 0
DATA_MAC = 2 * LANES
DATA_ANGLE = 2 * LANES + 1
DATA_LANE_DELAYED = 2 * LANES + 2
DATA_WIDTH = (4 * LANES + 1).bit_length()
SOURCE_LATCH = 5       # upper half of the word read for the row before

# tree of the row updates and of each re-triangularization step: (keep, zero)
UPDATE_TREE = [[(2, 1), (4, 3)], [(4, 2)], [(0, 4)]]
RETRI_TREE = {4: [[(2, 1), (4, 3)], [(4, 2)]], 3: [[(2, 1)], [(3, 2)]], 2: [[(2, 1)]], 1: []}


class ScheduleError(Exception):
    pass


class Entry:
    """One stored value: where it lives, from when it can be read, its last reader."""

    def __init__(self, name, place, ready=0):
        self.name = name
        self.place = place      # zero, one, file, memory
        self.ready = ready      # first use cycle
        self.last_use = -1
        self.version = 0
        self.written = None     # (cycle, unit) of the last write


class Program:
    def __init__(self):
        self.busy = {}          # (resource, time % FRAME) -> op text
        self.controls = []      # (pin time, channel, fields)
        self.listing = []       # unfolded lines for the checker
        self.entries = {}
        self.op_count = 0
        self.events = {}

    # reservation table

    def free(self, resource, time):
        return time >= 1 and (resource, time % FRAME) not in self.busy

    def take(self, resource, time, op):
        key = (resource, time % FRAME)
        if time < 1 or key in self.busy:
            raise ScheduleError(f"{resource} taken at {time} by {self.busy.get(key)}")
        self.busy[key] = op
        self.listing.append(f"use {time} {resource} {op}")

    def control(self, time, channel, **fields):
        self.controls.append((time, channel, fields))

    # entries

    def entry(self, name):
        return self.entries[name]

    def define(self, name, place, ready=0):
        self.entries[name] = Entry(name, place, ready)

    def read(self, name, time, op):
        entry = self.entries[name]
        if entry.place in ("zero", "one"):
            return
        if time < entry.ready:
            raise ScheduleError(f"{name} read at {time} before ready {entry.ready}")
        entry.last_use = max(entry.last_use, time)
        self.listing.append(f"read {time} {name} {entry.version} {entry.place} {op}")

    def bypass(self, name, time, op, unit):
        entry = self.entries[name]
        entry.last_use = max(entry.last_use, time)
        self.listing.append(f"bypass {time} {name} {entry.version} {unit} {op}")

    def write(self, name, time, place, op, unit=None):
        entry = self.entries[name]
        entry.written = (time, unit)
        if time < entry.last_use:
            raise ScheduleError(f"{name} written at {time} before its last use {entry.last_use}")
        entry.version += 1
        entry.place = place
        entry.ready = time + (1 if place == "file" else 2)
        entry.last_use = -1
        self.listing.append(f"write {time} {name} {entry.version} {place} {op}")

    def new_op(self, text):
        self.op_count += 1
        return f"op{self.op_count}:{text}"


def ready_time(program, name):
    entry = program.entry(name)
    return 0 if entry.place in ("zero", "one") else entry.ready


def write_floor(program, name):
    return program.entry(name).last_use


class Decomposition:
    """Builds the program of one decomposition."""

    def __init__(self, program, seed=0):
        self.p = program
        self.perm_commit = {}
        self.random = random.Random(seed)

    # names of stored values

    @staticmethod
    def f(row, column):
        return f"F.{row}.{column}"

    @staticmethod
    def q(row, column):
        return f"Q.{row}.{column}"

    @staticmethod
    def lead(column):
        return f"L.{column}"

    @staticmethod
    def scratch(column):
        return f"S.{column}"

    def setup(self):
        for row in range(4):
            for column in range(1, 5):
                self.p.define(self.f(row, column), "one" if row == column - 1 else "zero")
                self.p.define(self.q(row, column), "zero")
        for column in range(1, 5):
            self.p.define(self.lead(column), "zero")
            self.p.define(self.scratch(column), "zero")

    # operand descriptions

    def file_address(self, name):
        kind, row, column = name.split(".") if name.count(".") == 2 else (name.split(".")[0], None, name.split(".")[1])
        if kind == "F":
            return {"kind": "frame", "row": int(row), "column": int(column) - 1}
        return {"kind": "leader", "row": 0, "column": int(column) - 1}

    def memory_place(self, name):
        """Column memory, word and half of a value kept in the column memories."""
        if name.startswith("S."):
            return int(name.split(".")[1]) - 1, {"word": "scratch", "half": 0, "position": None}
        kind, row, column = name.split(".")
        column = int(column)
        if kind == "Q":
            row = int(row)
            return column - 1, {"word": row // 2, "half": row % 2, "position": None}
        if kind == "F":
            row = int(row)
            return column - 1, {"word": 2 + row // 2, "half": row % 2, "position": None}
        if kind == "S":
            return column - 1, {"word": "scratch", "half": 0, "position": None}
        # P.pos.col: F row at a position of the detection order
        return column - 1, {"word": None, "half": None, "position": int(row)}

    # multiply-accumulate

    def mac_sum(self, terms, earliest, destination, op, norm=False, order=None):
        """terms: list of (h word, h half, f name or 'one'); returns the result cycle."""
        count = len(terms)
        start = earliest
        while True:
            if self.try_mac(terms, start, destination, op, norm, order, commit=False):
                self.try_mac(terms, start, destination, op, norm, order, commit=True)
                return start + count - 1 + LATENCY_MAC
            start += 1
            if start > earliest + 2000:
                raise ScheduleError(f"cannot place {op}")

    def try_mac(self, terms, start, destination, op, norm, order, commit):
        p = self.p
        count = len(terms)
        for index, (h_word, h_half, operand) in enumerate(terms):
            use = start + index
            if not p.free("mac", use):
                return False
            if operand != "one":
                if ready_time(p, operand) > use:
                    return False
                if p.entry(operand).place == "memory":
                    memory, _ = self.memory_place(operand)
                    if not p.free(f"mem_read{memory}", use - 1):
                        return False
            if h_word is not None and not p.free("in_read", use - 1):
                return False
        result = start + count - 1 + LATENCY_MAC
        if destination is not None:
            if result < write_floor(p, destination):
                return False
            port = self.free_file_port(result)
            if port is None:
                return False
        if norm and not p.free("order", result):
            return False
        if not commit:
            return True
        for index, (h_word, h_half, operand) in enumerate(terms):
            use = start + index
            p.take("mac", use, op)
            fields = {"first": int(index == 0), "last": int(index == count - 1), "norm": int(norm)}
            if operand == "one":
                fields["operand"] = "one"
            elif p.entry(operand).place == "memory":
                memory, place = self.memory_place(operand)
                p.take(f"mem_read{memory}", use - 1, op)
                p.control(use - 1, f"mem_read{memory}", **place)
                fields.update({"operand": "memory", "memory": memory, "half": place["half"],
                               "half_position": place["position"]})
                p.read(operand, use, op)
            else:
                fields["operand"] = "file"
                p.control(use, f"file_read{2 * LANES}", **self.file_address(operand))
                p.read(operand, use, op)
            if h_word is not None:
                p.take("in_read", use - 1, op)
                p.events["free_input"] = max(p.events.get("free_input", 0), use + 1)
                p.control(use - 1, "in_read", word=h_word)
                fields["h_half"] = h_half
            p.control(use, "mac", **fields)
        if destination is not None:
            port = self.free_file_port(result)
            p.take(f"file_write{port}", result, op)
            p.control(result, f"file_write{port}", data=DATA_MAC, **self.file_address(destination))
            p.write(destination, result, "file", op, unit="mac")
        if norm:
            p.take("order", result, op)
            p.control(result, "order", **order)
        return True

    def free_file_port(self, time, exclude=()):
        for port in range(RF_WRITE_PORTS):
            if port not in exclude and self.p.free(f"file_write{port}", time):
                return port
        return None

    # angle unit and lanes

    def operand_ready(self, operand):
        if operand is None or operand[0] == "const":
            return 0
        return ready_time(self.p, operand[1])

    def plan_rows(self, lane, start, rows, tree, op):
        """Places the rows of one pass from cycle start on; returns their cycles or None."""
        cycles = []
        time = start
        planned = {"file_write": {}, "mem_read": set(), "mem_write": set()}
        for row in rows:
            while True:
                if time > start + 200 or (not cycles and time > start):
                    return None
                if self.row_fits(lane, time, row, planned):
                    cycles.append(time)
                    time += 1
                    break
                time += 1
        return cycles

    def row_fits(self, lane, time, row, planned):
        """Whether a row (or a pair of rows on one word) fits in cycle time on a lane."""
        p = self.p
        pair = row.get("pair", False)
        span = (time, time + 1) if pair else (time,)
        for cycle in span:
            if not p.free(f"lane{lane}", cycle) or (lane, cycle) in planned.get("lane", set()):
                return False
        memory_reads = set()
        for operands in ([row["in"], row["in2"]] if pair else [row["in"]]):
            for operand in operands:
                if operand is None or operand[0] == "const":
                    continue
                if self.operand_ready(operand) > time:
                    return False
                if operand[0] == "memory":
                    memory_reads.add(operand[2])
        for memory in memory_reads:
            if not p.free(f"mem_read{memory}", time - 1) or (memory, time - 1) in planned["mem_read"]:
                return False
        result = time + LATENCY_CORDIC + (1 if pair else 0)
        writes = 0
        memories = set()
        for targets in ([row["out"], row["out2"]] if pair else [row["out"]]):
            for target in targets:
                if target is None:
                    continue
                if result < write_floor(p, target[1]):
                    return False
                if target[0] == "file":
                    writes += 1
                else:
                    memories.add(target[2])
        for memory in memories:
            if not p.free(f"mem_write{memory}", result) or (memory, result) in planned["mem_write"]:
                return False
        free_ports = [port for port in range(RF_WRITE_PORTS) if p.free(f"file_write{port}", result)]
        if len(free_ports) - planned["file_write"].get(result, 0) < writes:
            return False
        for memory in memory_reads:
            planned["mem_read"].add((memory, time - 1))
        for memory in memories:
            planned["mem_write"].add((memory, result))
        planned["file_write"][result] = planned["file_write"].get(result, 0) + writes
        planned.setdefault("lane", set()).update((lane, cycle) for cycle in span)
        return True

    def commit_rows(self, lane, cycles, rows, tree, op, tag):
        p = self.p
        for time, row in zip(cycles, rows):
            if row.get("pair", False):
                self.commit_pair(lane, time, row, tree, op, tag)
                continue
            p.take(f"lane{lane}", time, op)
            fields = {"tag": tag, "tree": int(tree)}
            for slot in (0, 1):
                operand = row["in"][slot]
                if operand is None:
                    fields[f"source{slot}"] = SOURCE_ZERO
                elif operand[0] == "const":
                    fields[f"source{slot}"] = operand[1]
                elif operand[0] == "file":
                    fields[f"source{slot}"] = SOURCE_FILE
                    p.control(time, f"file_read{2 * lane + slot}", **self.file_address(operand[1]))
                    p.read(operand[1], time, op)
                else:
                    fields[f"source{slot}"] = SOURCE_MEMORY
                    memory, place = self.memory_place(operand[1])
                    fields[f"memory{slot}"] = memory
                    fields[f"half{slot}"] = place["half"]
                    fields[f"position{slot}"] = place["position"]
                    p.read(operand[1], time, op)
            reads = {}
            for slot in (0, 1):
                operand = row["in"][slot]
                if operand and operand[0] == "memory":
                    memory, place = self.memory_place(operand[1])
                    if memory in reads:
                        if reads[memory] != (place["word"], place["position"]):
                            raise ScheduleError(f"{op}: two words of memory {memory} in one row")
                        continue
                    reads[memory] = (place["word"], place["position"])
                    p.take(f"mem_read{memory}", time - 1, op)
                    p.control(time - 1, f"mem_read{memory}", **place)
            p.control(time, f"lane{lane}", **fields)
            result = time + LATENCY_CORDIC
            memory_writes = {}
            for slot in (0, 1):
                target = row["out"][slot]
                if target is None:
                    continue
                data = DATA_LANE + 2 * lane + slot
                if target[0] == "file":
                    port = self.free_file_port(result)
                    p.take(f"file_write{port}", result, op)
                    p.control(result, f"file_write{port}", data=data, **self.file_address(target[1]))
                    p.write(target[1], result, "file", op)
                else:
                    memory, place = self.memory_place(target[1])
                    memory_writes.setdefault(memory, []).append((data, place))
                    p.write(target[1], result, "memory", op)
            self.memory_writes(memory_writes, result, op)

    def memory_writes(self, memory_writes, result, op):
        p = self.p
        for memory, parts in memory_writes.items():
            p.take(f"mem_write{memory}", result, op)
            fields = {}
            words = {(place["word"], place["position"]) for _, place in parts}
            if len(words) != 1:
                raise ScheduleError(f"{op}: two words of memory {memory} written in one row")
            word, position = words.pop()
            fields["word"] = word
            fields["position"] = position
            for index, (data, place) in enumerate(parts):
                fields[f"data{index}"] = data
                fields[f"half{index}"] = place["half"]
                fields[f"half_position{index}"] = place["position"]
            p.control(result, f"mem_write{memory}", **fields)

    def commit_pair(self, lane, time, row, tree, op, tag):
        """Rows 2w and 2w+1 of Qa from one read of each word, written back together."""
        p = self.p
        p.take(f"lane{lane}", time, op)
        p.take(f"lane{lane}", time + 1, op)
        first = {"tag": tag, "tree": int(tree)}
        second = {"tag": tag, "tree": int(tree)}
        for slot in (0, 1):
            a, b = row["in"][slot], row["in2"][slot]
            memory_operand = a if a and a[0] == "memory" else b if b and b[0] == "memory" else None
            if memory_operand is not None:
                memory, place = self.memory_place(memory_operand[1])
                p.take(f"mem_read{memory}", time - 1, op)
                p.control(time - 1, f"mem_read{memory}", word=place["word"], half=0, position=None)
                first[f"memory{slot}"] = memory
                first[f"half{slot}"] = 0
            for fields, operand, half in ((first, a, 0), (second, b, 1)):
                if operand is None:
                    fields[f"source{slot}"] = SOURCE_ZERO
                elif operand[0] == "const":
                    fields[f"source{slot}"] = operand[1]
                else:
                    fields[f"source{slot}"] = SOURCE_MEMORY if half == 0 else SOURCE_LATCH
                    p.read(operand[1], time, op)
        p.control(time, f"lane{lane}", **first)
        p.control(time + 1, f"lane{lane}", **second)
        result = time + LATENCY_CORDIC + 1
        memory_writes = {}
        for slot in (0, 1):
            for target, data in ((row["out"][slot], DATA_LANE_DELAYED + 2 * lane + slot),
                                 (row["out2"][slot], DATA_LANE + 2 * lane + slot)):
                if target is None:
                    continue
                memory, place = self.memory_place(target[1])
                memory_writes.setdefault(memory, []).append((data, place))
                p.write(target[1], result, "memory", op)
        self.memory_writes(memory_writes, result, op)

    def tag_free(self, lane, tag, first, last):
        return all(self.p.free(f"tag{lane}.{tag}", time) for time in range(first, last + 1))

    def plan_lanes(self, lanes, start, rows):
        """Spreads the rows of a pass over lanes whose direction registers were loaded in cycle start."""
        planned = {"file_write": {}, "mem_read": set(), "mem_write": set()}
        tags = {}
        for lane in lanes:
            runs = []
            for tag in range(TAGS):
                run = 0
                while run < 150 and self.p.free(f"tag{lane}.{tag}", start + run):
                    run += 1
                runs.append((run, -tag, tag))
            run, _, tag = max(runs)
            if run == 0:
                return None
            tags[lane] = tag
        next_free = {lane: start for lane in lanes}
        placement = []
        for row in rows:
            best = None
            for lane in lanes:
                time = next_free[lane]
                while time <= start + 150:
                    if not self.p.free(f"tag{lane}.{tags[lane]}", time):
                        time = None
                        break
                    if row.get("pair", False) and not self.p.free(f"tag{lane}.{tags[lane]}", time + 1):
                        time = None
                        break
                    trial = {"file_write": dict(planned["file_write"]), "mem_read": set(planned["mem_read"]),
                             "mem_write": set(planned["mem_write"]), "lane": set(planned.get("lane", set()))}
                    if self.row_fits(lane, time, row, trial):
                        break
                    time += 1
                if time is None or time > start + 150:
                    continue
                if best is None or time < best[1]:
                    best = (lane, time)
            if best is None:
                return None
            lane, time = best
            self.row_fits(lane, time, row, planned)
            placement.append((lane, time))
            next_free[lane] = time + (2 if row.get("pair", False) else 1)
        for lane in lanes:
            if next_free[lane] == start:
                return None
        return placement, tags

    def angle_pass(self, angle, rows, tree, earliest, op):
        """Places a vectoring and the lane pass that it steers. Returns (result, end of pass)."""
        p = self.p
        best = None
        issue = earliest
        subsets = [lanes for size in range(1, LANES + 1) for lanes in itertools.combinations(range(LANES), size)]
        slack = self.random.choice((0, 0, 1, 2, 3))
        while best is None:
            if issue > earliest + 600:
                raise ScheduleError(f"cannot place {op}")
            if self.angle_fits(angle, issue):
                if not rows:
                    best = (issue, None)
                options = []
                for lanes in subsets if rows else []:
                    if len(lanes) > len(rows):
                        continue
                    plan = self.plan_lanes(lanes, issue + 2, rows)
                    if plan is None:
                        continue
                    options.append((max(time + (1 if row.get("pair", False) else 0)
                                        for (_, time), row in zip(plan[0], rows)),
                                    len(lanes), self.random.random(), lanes, plan))
                if options:
                    shortest = min(option[0] for option in options)
                    near = [option for option in options if option[0] <= shortest + slack]
                    near.sort(key=lambda option: (option[1], option[0], option[2]))
                    best = (issue, near[0][4])
            issue += 1
        issue, plan = best
        self.commit_angle(angle, issue, op)
        if not rows:
            return issue + LATENCY_CORDIC, issue
        placement, tags = plan
        for lane in sorted({lane for lane, _ in placement}):
            cycles = [time for l, time in placement if l == lane]
            last = max(time + (1 if row.get("pair", False) else 0)
                       for (l, time), row in zip(placement, rows) if l == lane)
            for time in range(issue + 2, last + 1):
                p.take(f"tag{lane}.{tags[lane]}", time, op)
            p.control(issue + 2, f"lane_load{lane}", tag=tags[lane])
            lane_rows = [row for (l, _), row in zip(placement, rows) if l == lane]
            self.commit_rows(lane, cycles, lane_rows, tree, op, tags[lane])
        end = max(time + (1 if row.get("pair", False) else 0) for (_, time), row in zip(placement, rows))
        p.listing.append(f"pass {issue} {issue + 2} {end + LATENCY_CORDIC} {op}")
        return issue + LATENCY_CORDIC, end + LATENCY_CORDIC

    def lane_clear(self, lane, first, last):
        for time in range(first, last + 1):
            if not self.p.free(f"lane{lane}", time):
                return False
        return True

    def value_source(self, name, time, taken):
        """How the angle unit can have a register-file value in a cycle."""
        p = self.p
        entry = p.entry(name)
        if entry.written is not None and entry.written[0] == time and entry.written[1] in ("angle", "mac"):
            return "bypass_" + entry.written[1]
        if entry.place == "memory":
            memory, _ = self.memory_place(name)
            key = (f"mem_read{memory}", time - 1)
            if ready_time(p, name) <= time and p.free(*key) and key not in taken:
                return "memory"
            return None
        if ready_time(p, name) <= time and p.free(f"file_read{2 * LANES + 1}", time) and (f"file_read{2 * LANES + 1}", time) not in taken:
            return "port"
        return None

    def angle_plan(self, angle, issue):
        p = self.p
        if not p.free("angle", issue):
            return None
        mode = angle["mode"]
        plan = []
        if mode == "phase_memory":
            name = angle["values"][0]
            memory, _ = self.memory_place(name)
            if not p.free(f"mem_read{memory}", issue - 1) or ready_time(p, name) > issue:
                return None
            plan.append((issue, name, "memory", "xy"))
        elif mode == "phase_file" or mode == "tree_sqrt":
            name = angle["values"][0]
            how = self.value_source(name, issue, set())
            if how is None:
                return None
            plan.append((issue, name, how, "xy" if mode == "phase_file" else "y"))
        else:
            keep, zero = angle["values"]
            plan = None
            for load in range(issue - 1, issue - 5, -1):
                if not all(p.free("angle_hold", time) for time in range(load, issue)):
                    break
                for held, direct, direct_role in ((keep, zero, "y"), (zero, keep, "x")):
                    taken = set()
                    how_held = self.value_source(held, load, taken)
                    if how_held is None:
                        continue
                    if how_held == "port":
                        taken.add((f"file_read{2 * LANES + 1}", load))
                    how_direct = self.value_source(direct, issue, taken)
                    if how_direct is None:
                        continue
                    plan = [(load, held, how_held, "hold"), (issue, direct, how_direct, direct_role)]
                    break
                if plan is not None:
                    break
            if plan is None:
                return None
        result = issue + LATENCY_CORDIC
        target = angle.get("out")
        if target is not None:
            if result < write_floor(p, target[1]):
                return None
            if target[0] == "file" and self.free_file_port(result) is None:
                return None
            if target[0] == "memory":
                memory, _ = self.memory_place(target[1])
                if not p.free(f"mem_write{memory}", result):
                    return None
        if angle.get("perm_after") is not None and issue - 3 < angle["perm_after"]:
            return None
        return plan

    def angle_fits(self, angle, issue):
        return self.angle_plan(angle, issue) is not None

    def commit_angle(self, angle, issue, op):
        p = self.p
        plan = self.angle_plan(angle, issue)
        p.take("angle", issue, op)
        fields = {"mode": angle["mode"]}
        for time, name, how, role in plan:
            where = {}
            if how == "port":
                p.take(f"file_read{2 * LANES + 1}", time, op)
                p.control(time, f"file_read{2 * LANES + 1}", **self.file_address(name))
                p.read(name, time, op)
            elif how == "memory":
                memory, place = self.memory_place(name)
                p.take(f"mem_read{memory}", time - 1, op)
                p.control(time - 1, f"mem_read{memory}", **place)
                where = {"memory": memory, "half": place["half"], "half_position": place["position"]}
                p.read(name, time, op)
            else:
                p.bypass(name, time, op, how)
            if role == "hold":
                for busy in range(time, issue):
                    p.take("angle_hold", busy, op)
                p.control(time, "angle_hold", source=how, **where)
                fields["held"] = "x" if name == angle["values"][0] else "y"
            else:
                fields["source"] = how
                fields.update(where)
        p.control(issue, "angle", **fields)
        result = issue + LATENCY_CORDIC
        target = angle.get("out")
        if target is not None:
            if target[0] == "file":
                port = self.free_file_port(result)
                p.take(f"file_write{port}", result, op)
                p.control(result, f"file_write{port}", data=DATA_ANGLE, **self.file_address(target[1]))
                p.write(target[1], result, "file", op, unit="angle")
            else:
                memory, place = self.memory_place(target[1])
                p.take(f"mem_write{memory}", result, op)
                p.control(result, f"mem_write{memory}", word=place["word"], position=place["position"],
                          data0=DATA_ANGLE, half0=place["half"], half_position0=place["position"])
                p.write(target[1], result, "memory", op, unit="angle")

    # operands of follower rows

    def operand(self, name):
        entry = self.p.entry(name)
        if entry.place == "zero":
            return ("const", SOURCE_ZERO, name)
        if entry.place == "one":
            return ("const", SOURCE_ONE, name)
        if entry.place == "file":
            return ("file", name)
        memory, _ = self.memory_place(name)
        return ("memory", name, memory)

    def target(self, name, place):
        if place == "file":
            return ("file", name)
        memory, _ = self.memory_place(name)
        return ("memory", name, memory)

    def is_zero(self, name):
        return self.p.entry(name).place == "zero"

    # the program

    def build(self):
        self.setup()
        p = self.p
        time = 1
        f_place = "file"
        for update in range(4):
            last_update = update == 3
            op = f"u{update}"
            # leaders
            for column in range(1, 5):
                terms = []
                for k in range(4):
                    name = self.f(k, column)
                    if self.is_zero(name):
                        continue
                    terms.append((2 * update + k // 2, k % 2, "one" if p.entry(name).place == "one" else name))
                terms.sort(key=lambda term: 0 if term[2] == "one" else ready_time(p, term[2]))
                self.mac_sum(terms, 1, self.lead(column), f"{op}:mac{column}")
            # phase step
            for column in range(1, 5):
                rows = self.phase_rows(column, f_place_final=None)
                angle = {"mode": "phase_file", "values": [self.lead(column)], "out": ("file", self.lead(column))}
                self.angle_pass(angle, rows, False, 1, f"{op}:phase{column}")
            # zeroing tree
            final = {1: 0, 3: 0, 2: 1, 4: 2}
            for level, pairs in enumerate(UPDATE_TREE):
                for keep, zero in pairs:
                    if keep == 0:
                        angle = {"mode": "tree_sqrt", "values": [self.lead(4)], "out": None}
                    else:
                        angle = {"mode": "tree_hold", "values": [self.lead(keep), self.lead(zero)],
                                 "out": ("file", self.lead(keep))}
                    rows = self.tree_rows(keep, zero, update, last_update, final)
                    self.angle_pass(angle, rows, True, 1, f"{op}:tree{keep}{zero}")
        # input estimate no longer needed
        # re-triangularization
        self.retriangularize()
        self.output()

    def phase_rows(self, column, f_place_final):
        rows = []
        file_rows = [r for r in range(4) if not self.is_zero(self.f(r, column))]
        for index in range(0, len(file_rows), 2):
            pair = file_rows[index:index + 2]
            row = {"in": [None, None], "out": [None, None]}
            for slot, r in enumerate(pair):
                name = self.f(r, column)
                row["in"][slot] = self.operand(name)
                row["out"][slot] = self.target(name, "file")
            rows.append(row)
        for word in range(2):
            pair = [2 * word, 2 * word + 1]
            if all(self.is_zero(self.q(r, column)) for r in pair):
                continue
            row = {"in": [None, None], "out": [None, None]}
            for slot, r in enumerate(pair):
                name = self.q(r, column)
                if self.is_zero(name):
                    continue
                row["in"][slot] = self.operand(name)
                row["out"][slot] = self.target(name, "memory")
            rows.append(row)
        return rows

    @staticmethod
    def pair_rows(rows):
        """Merges rows 2w and 2w+1 of Qa into one item that reads each word once."""
        merged = []
        index = 0
        while index < len(rows):
            row = rows[index]
            if row.get("qa") is not None and row["qa"] % 2 == 0 and index + 1 < len(rows) \
                    and rows[index + 1].get("qa") == row["qa"] + 1:
                other = rows[index + 1]
                merged.append({"pair": True, "in": row["in"], "out": row["out"],
                               "in2": other["in"], "out2": other["out"]})
                index += 2
                continue
            merged.append(row)
            index += 1
        return merged

    def tree_rows(self, keep, zero, update, last_update, final):
        return self.pair_rows(self.tree_rows_single(keep, zero, update, last_update, final))

    def tree_rows_single(self, keep, zero, update, last_update, final):
        rows = []
        for r in range(4):
            if keep == 0:
                name = self.f(r, zero)
                if self.is_zero(name):
                    continue
                place = "memory" if last_update else "file"
                rows.append({"in": [("const", SOURCE_ZERO, "col0"), self.operand(name)],
                             "out": [None, self.target(name, place)]})
                continue
            names = [self.f(r, keep), self.f(r, zero)]
            if all(self.is_zero(name) for name in names):
                continue
            row = {"in": [], "out": []}
            for name, column in zip(names, (keep, zero)):
                row["in"].append(self.operand(name))
                place = "file"
                if last_update and final.get(column) is not None and self.is_final(column, keep, zero):
                    place = "memory"
                row["out"].append(self.target(name, place))
            rows.append(row)
        for r in range(4):
            if keep == 0:
                name = self.q(r, zero)
                if r == update:
                    rows.append({"in": [("const", SOURCE_MINUS_ONE, "col0"), self.operand(name)],
                                 "out": [None, self.target(name, "memory")], "qa": r})
                elif not self.is_zero(name):
                    rows.append({"in": [("const", SOURCE_ZERO, "col0"), self.operand(name)],
                                 "out": [None, self.target(name, "memory")], "qa": r})
                continue
            names = [self.q(r, keep), self.q(r, zero)]
            if all(self.is_zero(name) for name in names):
                continue
            rows.append({"in": [self.operand(name) for name in names],
                         "out": [self.target(name, "memory") for name in names], "qa": r})
        return rows

    @staticmethod
    def is_final(column, keep, zero):
        # last write of each column of F in the last update
        return (keep, zero, column) in {(2, 1, 1), (4, 3, 3), (4, 2, 2)}

    def position(self, pos, column):
        return f"P.{pos}.{column}"

    def retriangularize(self):
        p = self.p
        # F rows by position; position p is row p until the first pick
        for row in range(4):
            for column in range(1, 5):
                old = p.entry(self.f(row, column))
                p.define(self.position(row, column), old.place, old.ready)
                p.entry(self.position(row, column)).last_use = old.last_use
                p.entry(self.position(row, column)).version = old.version
                if old.place not in ("memory",):
                    raise ScheduleError(f"F.{row}.{column} is not in memory after the updates")
        p.listing.append("alias F P")
        earliest = 1
        for step in range(1, 5):
            columns = 5 - step
            leader = step - 1
            commit = None
            if step < 4:
                terms = []
                for pos in range(leader, 4):
                    row_terms = [(None, None, self.position(pos, column)) for column in range(1, columns + 1)]
                    terms.append(row_terms)
                commit = self.norms(step, terms, earliest)
            else:
                commit = self.perm_commit[3]
            # values of the leader row
            magnitudes = {}
            for column in range(1, columns + 1):
                name = self.position(leader, column)
                rows = self.retri_phase_rows(step, column)
                last = columns == 1
                out = ("memory", name, column - 1) if last else ("memory", self.scratch(column), column - 1)
                angle = {"mode": "phase_memory", "values": [name], "out": out, "perm_after": commit}
                _, done = self.angle_pass(angle, rows, False, earliest, f"r{step}:phase{column}")
            for level, pairs in enumerate(RETRI_TREE[columns]):
                for keep, zero in pairs:
                    is_last = level == len(RETRI_TREE[columns]) - 1
                    if is_last:
                        out = ("memory", self.position(leader, keep), keep - 1)
                    else:
                        out = ("memory", self.scratch(keep), keep - 1)
                    angle = {"mode": "tree_hold", "values": [self.scratch(keep), self.scratch(zero)],
                             "out": out, "perm_after": commit}
                    rows = self.retri_tree_rows(step, keep, zero)
                    self.angle_pass(angle, rows, True, earliest, f"r{step}:tree{keep}{zero}")

    def norms(self, step, row_terms, earliest):
        """Row norms of one step on the order unit, a row in consecutive cycles, rows in position order."""
        p = self.p
        time = earliest
        commit = None
        for number, terms in enumerate(row_terms):
            start = time
            while True:
                if start > earliest + 1000:
                    raise ScheduleError("cannot place norms")
                ok = p.free("order", start + len(terms) - 1 + LATENCY_NORM)
                for index, (_, _, name) in enumerate(terms):
                    memory, _ = self.memory_place(name)
                    use = start + index
                    if not p.free("norm", use) or not p.free(f"mem_read{memory}", use - 1) or ready_time(p, name) > use:
                        ok = False
                        break
                if ok:
                    break
                start += 1
            op = f"r{step}:norm{number}"
            for index, (_, _, name) in enumerate(terms):
                memory, place = self.memory_place(name)
                use = start + index
                p.take("norm", use, op)
                p.take(f"mem_read{memory}", use - 1, op)
                p.control(use - 1, f"mem_read{memory}", **place)
                p.control(use, "norm", first=int(index == 0), memory=memory, half_position=place["position"])
                p.read(name, use, op)
            result = start + len(terms) - 1 + LATENCY_NORM
            p.take("order", result, op)
            p.control(result, "order", step=step, position=step - 1 + number, first=int(number == 0),
                      commit=int(number == len(row_terms) - 1))
            time = start + len(terms)
            commit = result
        self.perm_commit[step] = commit
        p.listing.append(f"commit {commit} {step}")
        # the pick permutes the places of the rows still to be picked
        for column in range(1, 5):
            names = [self.position(pos, column) for pos in range(step - 1, 4)]
            ready = max(p.entry(name).ready for name in names)
            last = max(p.entry(name).last_use for name in names)
            for name in names:
                p.entry(name).ready = max(ready, commit + 3)
                p.entry(name).last_use = max(last, commit + 2)
        return commit

    def retri_phase_rows(self, step, column):
        rows = []
        for pos in range(step, 4):
            name = self.position(pos, column)
            rows.append({"in": [self.operand(name), None], "out": [self.target(name, "memory"), None]})
        for word in range(2):
            pair = [2 * word, 2 * word + 1]
            if all(self.is_zero(self.q(r, column)) for r in pair):
                continue
            row = {"in": [None, None], "out": [None, None]}
            for slot, r in enumerate(pair):
                name = self.q(r, column)
                if self.is_zero(name):
                    continue
                row["in"][slot] = self.operand(name)
                row["out"][slot] = self.target(name, "memory")
            rows.append(row)
        return rows

    def retri_tree_rows(self, step, keep, zero):
        rows = []
        for pos in range(step, 4):
            names = [self.position(pos, keep), self.position(pos, zero)]
            rows.append({"in": [self.operand(name) for name in names],
                         "out": [self.target(name, "memory") for name in names]})
        for r in range(4):
            names = [self.q(r, keep), self.q(r, zero)]
            if all(self.is_zero(name) for name in names):
                continue
            rows.append({"in": [self.operand(name) for name in names],
                         "out": [self.target(name, "memory") for name in names], "qa": r})
        return self.pair_rows(rows)

    def output(self):
        """Packet assembly from the column memories into an output memory."""
        p = self.p
        beats = [
            [self.position(3, 1), self.position(3, 2)],
            [self.position(3, 3), self.position(3, 4)],
            [self.position(2, 2), self.position(2, 3)],
            [self.position(2, 4), self.position(1, 3)],
            [self.position(1, 4), self.position(0, 4)],
        ]
        for column in range(1, 5):
            for word in range(2):
                beats.append([self.q(2 * word, column), self.q(2 * word + 1, column)])
        time = 1
        for beat, names in enumerate(beats):
            time = self.output_beat(beat, names, time)
        # trailer
        while not p.free("out_write", time + 1):
            time += 1
        p.take("out_write", time + 1, "out:trailer")
        p.control(time + 1, "out_write", beat=13, trailer=1)
        p.events["packet_done"] = time + 2
        p.control(time + 2, "packet_done")
        p.control(p.events["free_input"], "release")

    def output_beat(self, beat, names, earliest):
        p = self.p
        places = [self.memory_place(name) if not self.is_zero(name) else (None, None) for name in names]
        same = places[0][0] is not None and places[0][0] == places[1][0] and \
            (places[0][1]["word"], places[0][1]["position"]) != (places[1][1]["word"], places[1][1]["position"])
        time = earliest
        while True:
            times = [time, time + 1] if same else [time, time]
            ok = p.free("out_write", times[1] + 1) and p.free("out_capture", times[0]) and p.free("out_capture", times[1])
            for (memory, place), name, use in zip(places, names, times):
                if memory is None:
                    continue
                if ready_time(p, name) > use or not p.free(f"mem_read{memory}", use - 1):
                    ok = False
            if same and times[0] == times[1]:
                ok = False
            if ok:
                break
            time += 1
        op = f"out:beat{beat}"
        reads = {}
        for slot, ((memory, place), name, use) in enumerate(zip(places, names, times)):
            fields = {"slot": slot}
            if memory is None:
                fields["zero"] = 1
            else:
                fields.update({"memory": memory, "half": place["half"], "half_position": place["position"]})
                key = (memory, use)
                if key not in reads:
                    p.take(f"mem_read{memory}", use - 1, op)
                    p.control(use - 1, f"mem_read{memory}", **place)
                    reads[key] = place
                p.read(name, use, op)
            p.control(use, f"out_capture{slot}", **fields)
        for use in sorted(set(times)):
            p.take("out_capture", use, op)
        p.take("out_write", times[1] + 1, op)
        p.control(times[1] + 1, "out_write", beat=beat, trailer=0)
        return times[0] + 1


# program encoding shared with rtl/qrd_seq.sv

COMMON = [("valid", 1), ("phase", 3)]
HALF = [("half_position", 1), ("half", 2)]


def make_channels():
    return (
        [("mac", COMMON + [("first", 1), ("last", 1), ("h_half", 1), ("one", 1)]),
         ("in_read", COMMON + [("word", 3)])]
        + [(f"file_read{port}", COMMON + [("leader", 1), ("row", 2), ("column", 2)]) for port in range(2 * LANES + 2)]
        + [(f"mem_read{memory}", COMMON + [("kind", 2), ("value", 2)]) for memory in range(4)]
        + [(f"lane{lane}", COMMON + [("tag", 2), ("tree", 1), ("source0", 3), ("source1", 3), ("memory0", 2),
                                     ("memory1", 2), ("half_position0", 1), ("half0", 2), ("half_position1", 1),
                                     ("half1", 2)]) for lane in range(LANES)]
        + [(f"lane_load{lane}", COMMON + [("tag", 2)]) for lane in range(LANES)]
        + [("angle", COMMON + [("mode", 2), ("source", 2), ("held", 1), ("memory", 2)] + HALF),
           ("angle_hold", COMMON + [("source", 2), ("memory", 2)] + HALF)]
        + [(f"file_write{port}", COMMON + [("data", DATA_WIDTH), ("leader", 1), ("row", 2), ("column", 2)])
           for port in range(RF_WRITE_PORTS)]
        + [(f"mem_write{memory}", COMMON + [("kind", 2), ("value", 2),
                                            ("part_valid0", 1), ("data0", DATA_WIDTH), ("half_position0", 1),
                                            ("half0", 2), ("part_valid1", 1), ("data1", DATA_WIDTH),
                                            ("half_position1", 1), ("half1", 2)])
           for memory in range(4)]
        + [("norm", COMMON + [("first", 1), ("memory", 2), ("position", 2)]),
           ("order", COMMON + [("step", 2), ("position", 2), ("first", 1), ("commit", 1)])]
        + [(f"out_capture{slot}", COMMON + [("zero", 1), ("memory", 2)] + HALF) for slot in range(2)]
        + [("out_write", COMMON + [("beat", 4), ("trailer", 1)]),
           ("release", COMMON),
           ("packet_done", COMMON)]
    )


CHANNELS = make_channels()


def configure(lanes, frame):
    """Sets the lane count and the frame, for trial programs."""
    global LANES, FRAME, DATA_MAC, DATA_ANGLE, DATA_LANE_DELAYED, DATA_WIDTH, CHANNELS
    LANES = lanes
    FRAME = frame
    DATA_MAC = 2 * LANES
    DATA_ANGLE = 2 * LANES + 1
    DATA_LANE_DELAYED = 2 * LANES + 2
    DATA_WIDTH = (4 * LANES + 1).bit_length()
    CHANNELS = make_channels()


ANGLE_MODES = {"phase_file": 0, "phase_memory": 1, "tree_hold": 2, "tree_sqrt": 3}
ANGLE_SOURCES = {"port": 0, "memory": 1, "bypass_angle": 2, "bypass_mac": 3}


def half_spec(fields, suffix=""):
    position = fields.get(f"half_position{suffix}", fields.get(f"position{suffix}"))
    if position is not None:
        return {f"half_position{suffix}": 1, f"half{suffix}": position}
    return {f"half_position{suffix}": 0, f"half{suffix}": fields.get(f"half{suffix}") or 0}


def word_spec(fields):
    if fields.get("position") is not None:
        return {"kind": 2, "value": fields["position"]}
    if fields.get("word") == "scratch":
        return {"kind": 1, "value": 0}
    return {"kind": 0, "value": fields["word"]}


def encode(channel, fields):
    """Field values of one control in the program's encoding."""
    kind = channel.rstrip("0123456789")
    if kind == "mac":
        return {"first": fields["first"], "last": fields["last"], "h_half": fields.get("h_half", 0),
                "one": int(fields["operand"] == "one")}
    if kind == "in_read":
        return {"word": fields["word"]}
    if kind in ("file_read", "file_write"):
        values = {"leader": int(fields["kind"] == "leader"), "row": fields["row"], "column": fields["column"]}
        if kind == "file_write":
            values["data"] = fields["data"]
        return values
    if kind == "mem_read":
        return word_spec(fields)
    if kind == "lane":
        values = {"tag": fields["tag"], "tree": fields["tree"], "source0": fields["source0"],
                  "source1": fields["source1"], "memory0": fields.get("memory0", 0), "memory1": fields.get("memory1", 0)}
        for slot in ("0", "1"):
            position = fields.get(f"position{slot}")
            if position is not None:
                values.update({f"half_position{slot}": 1, f"half{slot}": position})
            else:
                values.update({f"half_position{slot}": 0, f"half{slot}": fields.get(f"half{slot}") or 0})
        return values
    if kind == "lane_load":
        return {"tag": fields["tag"]}
    if kind == "angle":
        values = {"mode": ANGLE_MODES[fields["mode"]], "source": ANGLE_SOURCES.get(fields.get("source"), 0),
                  "held": int(fields.get("held") == "y"), "memory": fields.get("memory", 0)}
        values.update(half_spec(fields))
        return values
    if kind == "angle_hold":
        values = {"source": ANGLE_SOURCES[fields["source"]], "memory": fields.get("memory", 0)}
        values.update(half_spec(fields))
        return values
    if kind == "mem_write":
        values = word_spec(fields)
        for part in ("0", "1"):
            if f"data{part}" in fields:
                values[f"part_valid{part}"] = 1
                values[f"data{part}"] = fields[f"data{part}"]
                values.update(half_spec(fields, part))
        return values
    if kind == "norm":
        return {"first": fields["first"], "memory": fields["memory"], "position": fields["half_position"]}
    if kind == "order":
        return {key: fields[key] for key in ("step", "position", "first", "commit")}
    if kind == "out_capture":
        values = {"zero": fields.get("zero", 0), "memory": fields.get("memory", 0)}
        values.update(half_spec(fields))
        return values
    if kind == "out_write":
        return {"beat": fields["beat"], "trailer": fields["trailer"]}
    return {}


def fold(program):
    """Folds the controls into 96 rows a channel; a row drives the pins of the next cycle."""
    layout = dict(CHANNELS)
    rows = {channel: [0] * FRAME for channel, _ in CHANNELS}
    owner = {}
    for pin, channel, fields in program.controls:
        index = pin - 1
        phase, row = divmod(index, FRAME)
        if index < 0 or phase >= CONTEXTS:
            raise ScheduleError(f"{channel} at {pin} is outside the program window")
        if (channel, row) in owner:
            raise ScheduleError(f"{channel} row {row} used at {owner[(channel, row)]} and {pin}")
        owner[(channel, row)] = pin
        values = {"valid": 1, "phase": phase}
        values.update(encode(channel, fields))
        word = 0
        offset = 0
        for name, width in layout[channel]:
            value = values.get(name, 0)
            if value < 0 or value >= (1 << width):
                raise ScheduleError(f"{channel}.{name} = {value} does not fit {width} bits")
            word |= value << offset
            offset += width
        rows[channel][row] = word
    return rows


def write_package(program, path, digest):
    rows = fold(program)
    lines = [
        "// Folded program of the sequencer",
        "// Rows past the frame are zero and never played; they fill the table to a power of two.",
        "// Generated by scripts/schedule.py from the listing with SHA-256",
        f"// {digest}; do not edit.",
        "",
        "package qrd_program_pkg;",
        "",
        f"  localparam int FRAME = {FRAME};",
        f"  localparam int CONTEXTS = {CONTEXTS};",
        f"  localparam int LANE_TAGS = {TAGS};",
        f"  localparam int PROGRAM_LANES = {LANES};",
        f"  localparam int DATA_MAC = {DATA_MAC};",
        f"  localparam int DATA_ANGLE = {DATA_ANGLE};",
        f"  localparam int DATA_DELAYED = {DATA_LANE_DELAYED};",
        f"  localparam int DATA_WIDTH = {DATA_WIDTH};",
        f"  localparam int PROGRAM_LENGTH = {max(pin for pin, _, _ in program.controls) + 1};",
        "",
    ]
    depth = 1 << (FRAME - 1).bit_length()
    kinds = {}
    for channel, fields in CHANNELS:
        kinds.setdefault(channel.rstrip("0123456789"), []).append((channel, fields))
    for kind, members in kinds.items():
        width = sum(field_width for _, field_width in members[0][1])
        digits = (width + 3) // 4
        label = kind.upper()
        if len(members) == 1 and members[0][0] == kind:
            lines.append(f"  localparam logic [{width - 1}:0] {label} [{depth}] = '{{")
            body = [f"    {width}'h{(rows[kind][row] if row < FRAME else 0):0{digits}x}" for row in range(depth)]
            lines.append(",\n".join(body))
            lines.append("  };")
        else:
            lines.append(f"  localparam logic [{width - 1}:0] {label} [{len(members)}][{depth}] = '{{")
            groups = []
            for channel, _ in members:
                body = [f"      {width}'h{(rows[channel][row] if row < FRAME else 0):0{digits}x}"
                        for row in range(depth)]
                groups.append("    '{\n" + ",\n".join(body) + "\n    }")
            lines.append(",\n".join(groups))
            lines.append("  };")
        lines.append("")
    lines.append("endpackage")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_fields(path):
    """Field offsets of every channel, for the sequencer's decode."""
    lines = ["// Field offsets of the folded program", "// Generated by scripts/schedule.py; do not edit.", "",
             "package qrd_fields_pkg;", ""]
    for channel, fields in CHANNELS:
        kind = channel.rstrip("0123456789")
        if kind != channel and not channel.endswith("0"):
            continue
        offset = 0
        for name, width in fields:
            lines.append(f"  localparam int {kind.upper()}_{name.upper()} = {offset};")
            lines.append(f"  localparam int {kind.upper()}_{name.upper()}_WIDTH = {width};")
            offset += width
        lines.append(f"  localparam int {kind.upper()}_WIDTH = {offset};")
        lines.append("")
    lines.append("endpackage")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def build(seed=0):
    program = Program()
    decomposition = Decomposition(program, seed)
    decomposition.build()
    return program, decomposition


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--listing", help="write the unfolded program here")
    parser.add_argument("--package", help="write the SystemVerilog package here")
    parser.add_argument("--fields", help="write the field offsets package here")
    parser.add_argument("--seed", type=int, default=SEED)
    parser.add_argument("--lanes", type=int, default=LANES)
    parser.add_argument("--frame", type=int, default=FRAME)
    args = parser.parse_args()
    configure(args.lanes, args.frame)
    try:
        program, decomposition = build(args.seed)
    except ScheduleError as error:
        print(f"schedule: {error}", file=sys.stderr)
        return 1
    end = max(time for time, _, _ in program.controls)
    print(f"schedule: seed {args.seed}, program of {end + 1} cycles, {len(program.controls)} controls")
    print(f"schedule: commits {decomposition.perm_commit}, events {program.events}")
    text = "\n".join(program.listing) + "\n"
    digest = hashlib.sha256(text.encode()).hexdigest()
    if args.listing:
        with open(args.listing, "w") as handle:
            handle.write(text)
    if args.package:
        write_package(program, args.package, digest)
    if args.fields:
        write_fields(args.fields)
    return 0


if __name__ == "__main__":
    sys.exit(main())
