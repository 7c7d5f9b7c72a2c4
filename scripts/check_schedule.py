#!/usr/bin/env python3
# Schedule check

import argparse
import hashlib
import re
import sys

FRAME = 96
CONTEXTS = 8
FRAME_HOLD = 2 * FRAME
LEADER_HOLD = 4 * FRAME
ORDER_HOLD = 4 * FRAME
LOOP_LIMIT = 40


class Listing:
    def __init__(self, lines):
        self.uses = []
        self.events = []
        self.commits = []
        self.passes = []
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            kind = fields[0]
            try:
                if kind == "use":
                    self.uses.append((int(fields[1]), fields[2], fields[3]))
                elif kind in ("read", "write"):
                    self.events.append((int(fields[1]), kind, fields[2], int(fields[3]), fields[4], fields[5]))
                elif kind == "bypass":
                    self.events.append((int(fields[1]), kind, fields[2], int(fields[3]), fields[4], fields[5]))
                elif kind == "commit":
                    self.commits.append((int(fields[1]), int(fields[2])))
                elif kind == "pass":
                    self.passes.append((int(fields[1]), int(fields[2]), int(fields[3]), fields[4]))
                elif kind == "alias":
                    pass
                else:
                    raise ValueError(kind)
            except (ValueError, IndexError):
                raise SystemExit(f"check_schedule: line {number} cannot be read: {line.rstrip()}")


def check(listing):
    errors = []

    # resources modulo the frame
    owners = {}
    for time, resource, op in listing.uses:
        if time < 1 or time - 1 >= CONTEXTS * FRAME:
            errors.append(f"{resource} used at {time}, outside the program window")
        key = (resource, time % FRAME)
        if key in owners:
            errors.append(f"{resource} collides modulo {FRAME}: {owners[key]} and {op} at {time}")
        owners[key] = f"{op} at {time}"
    print(f"check_schedule: {len(listing.uses)} resource uses, {len(owners)} distinct slots")

    # values in time order: reads, then writes, then bypasses, then commits
    rank = {"read": 0, "write": 1, "bypass": 2}
    state = {}
    floors = {}
    events = sorted(listing.events, key=lambda event: (event[0], rank[event[1]]))
    commits = sorted(listing.commits)
    commit_index = 0

    def apply_commits(until):
        nonlocal commit_index
        while commit_index < len(commits) and commits[commit_index][0] < until:
            when, step = commits[commit_index]
            commit_index += 1
            for column in range(1, 5):
                group = [f"P.{position}.{column}" for position in range(step - 1, 4)]
                ready = max(state[name]["ready"] for name in group if name in state)
                last = max(state[name]["last_read"] for name in group if name in state)
                for name in group:
                    floors[name] = (max(ready, when + 3), max(last, when + 2))

    for time, kind, name, version, place, op in events:
        apply_commits(time)
        if name.startswith("P.") and name not in state:
            row, column = name.split(".")[1:]
            source = state.get(f"F.{row}.{column}")
            if source is None:
                errors.append(f"{name} at {time} has no value from the updates")
                continue
            state[name] = dict(source)
        entry = state.get(name)
        if kind == "write":
            if entry is not None and version != entry["version"] + 1:
                errors.append(f"{name} version {version} written at {time} after version {entry['version']}")
            if entry is not None and time < entry["last_read"]:
                errors.append(f"{name} overwritten at {time} before its read at {entry['last_read']}")
            if name in floors and time < floors[name][1]:
                errors.append(f"{name} written at {time} before the pick allows ({floors[name][1]})")
            latency = 1 if place == "file" else 2
            state[name] = {"version": version, "written": time, "place": place, "ready": time + latency,
                           "last_read": -1, "by": op}
            floors.pop(name, None)
            continue
        if entry is None:
            errors.append(f"{op} reads {name} at {time}, which this decomposition never wrote")
            continue
        if version != entry["version"]:
            errors.append(f"{op} reads {name} version {version} at {time}, but version {entry['version']} is stored")
        if kind == "read":
            if place != entry["place"]:
                errors.append(f"{op} reads {name} from {place} at {time}, but it is in {entry['place']}")
            if time < entry["ready"]:
                errors.append(f"{op} reads {name} at {time}, before it is ready at {entry['ready']}")
        elif time != entry["written"]:
            errors.append(f"{op} bypasses {name} at {time}, but it was written at {entry['written']}")
        if name in floors and kind == "read" and time < floors[name][0]:
            errors.append(f"{op} reads {name} at {time}, before the pick allows ({floors[name][0]})")
        entry["last_read"] = max(entry["last_read"], time)
    apply_commits(10 ** 9)
    print(f"check_schedule: {len(events)} reads and writes in order")

    # factor frame and leader slot lifetimes
    frame_writes = [e[0] for e in listing.events if e[1] == "write" and e[2].startswith("F.") and e[4] == "file"]
    frame_reads = [e[0] for e in listing.events if e[1] == "read" and e[2].startswith("F.") and e[4] == "file"]
    hold = max(frame_reads) - min(frame_writes)
    print(f"check_schedule: factor frame held from cycle {min(frame_writes)} to {max(frame_reads)}, {hold} cycles")
    if hold > FRAME_HOLD:
        errors.append(f"factor frame held {hold} cycles, more than {FRAME_HOLD}")
    leader = [e[0] for e in listing.events if e[2].startswith("L.")]
    leader_writes = [e[0] for e in listing.events if e[2].startswith("L.") and e[1] == "write"]
    span = max(leader) - min(leader_writes)
    print(f"check_schedule: leader slot held {span} cycles")
    if span > LEADER_HOLD:
        errors.append(f"leader slot held {span} cycles, more than {LEADER_HOLD}")
    norms = [time for time, resource, _ in listing.uses if resource in ("norm", "order")]
    if norms:
        span = max(norms) - min(norms)
        print(f"check_schedule: order record held {span} cycles")
        if span > ORDER_HOLD:
            errors.append(f"order record held {span} cycles, more than {ORDER_HOLD}")

    # leader read to first rotated write
    worst = 0
    for issue, load, end, op in listing.passes:
        step = re.match(r"r(\d)", op)
        leader_names = ("L.", "S.") + ((f"P.{int(step.group(1)) - 1}.",) if step else ())
        reads = [e[0] for e in listing.events if e[5] == op and e[1] in ("read", "bypass")
                 and e[2].startswith(leader_names)]
        writes = [e[0] for e in listing.events if e[5] == op and e[1] == "write" and not e[2].startswith(leader_names)]
        if not reads or not writes:
            continue
        loop = min(writes) - min(reads)
        worst = max(worst, loop)
        if loop > LOOP_LIMIT:
            errors.append(f"{op}: {loop} cycles from the leader's read to the first rotated write")
    print(f"check_schedule: longest leader-to-write loop {worst} cycles (limit {LOOP_LIMIT})")

    end = max(time for time, _, _ in listing.uses)
    print(f"check_schedule: program of {end} cycles over {(end - 1) // FRAME + 1} frames")
    return errors


def main():
    global FRAME, FRAME_HOLD, LEADER_HOLD, ORDER_HOLD
    parser = argparse.ArgumentParser()
    parser.add_argument("listing")
    parser.add_argument("--package", help="folded program that must come from this listing")
    parser.add_argument("--frame", type=int, default=FRAME, help="cycles between starts")
    args = parser.parse_args()
    FRAME = args.frame
    FRAME_HOLD = 2 * FRAME
    LEADER_HOLD = ORDER_HOLD = 4 * FRAME
    try:
        with open(args.listing) as handle:
            text = handle.read()
    except OSError as error:
        print(f"check_schedule: FAIL, {error}")
        return 1
    errors = check(Listing(text.splitlines()))
    if args.package:
        digest = hashlib.sha256(text.encode()).hexdigest()
        try:
            with open(args.package) as handle:
                package = handle.read()
        except OSError as error:
            errors.append(str(error))
            package = ""
        if digest not in package:
            errors.append(f"{args.package} was not generated from {args.listing}")
        else:
            print(f"check_schedule: {args.package} matches the listing")
    for error in errors[:20]:
        print(f"check_schedule: {error}")
    if errors:
        print(f"check_schedule: FAIL, {len(errors)} errors")
        return 1
    print("check_schedule: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
