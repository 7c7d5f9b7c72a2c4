#!/usr/bin/env python3
"""Frozen-layout exceptions of an ECO against the ECO's own cell list"""

import argparse
import re
import sys
import tomllib


def script_list(path):
    """Registers added and cells removed, as the ECO stage listed them."""
    added, removed = set(), set()
    with open(path) as handle:
        for line in handle:
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if fields[0] == "added" and len(fields) >= 3:
                if fields[2].startswith("SDF"):
                    added.add(fields[1])
            elif fields[0] == "removed" and len(fields) >= 3:
                removed.add(fields[1])
            else:
                raise SystemExit(f"eco-list: FAIL unreadable line in {path}: {line.rstrip()}")
    return added, removed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="sign-off configuration with a [frozen] table")
    parser.add_argument("--cells", required=True, help="the ECO stage's list of added and removed cells")
    args = parser.parse_args()

    with open(args.config, "rb") as handle:
        config = tomllib.load(handle)
    frozen = config.get("frozen")
    if frozen is None or "except" not in frozen:
        raise SystemExit(f"eco-list: FAIL {args.config} has no [frozen] except list")
    if not frozen.get("reason"):
        raise SystemExit(f"eco-list: FAIL {args.config} gives the exceptions no reason")
    excepted = {re.sub(r"\\([\[\]])", r"\1", name) for name in frozen["except"]}

    added, removed = script_list(args.cells)
    listed = {re.sub(r"\\([\[\]])", r"\1", name) for name in added | removed}
    print(f"eco-list: the ECO added {len(added)} registers and removed {len(removed)} cells")
    missing = sorted(listed - excepted)
    extra = sorted(excepted - listed)
    for name in missing:
        print(f"eco-list: FAIL {name} is not excepted in {args.config}")
    for name in extra:
        print(f"eco-list: FAIL {name} is excepted but the ECO neither added it as a register nor removed it")
    if missing or extra:
        sys.exit(1)
    print(f"eco-list: all {len(excepted)} exceptions match the ECO's list")


if __name__ == "__main__":
    main()
