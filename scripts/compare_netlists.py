#!/usr/bin/env python3
"""Cells added, removed, resized and reconnected between two flat gate netlists of one design."""

import argparse
import sys

from netlist_stats import parse


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()

    before = {name: (master, pins) for master, name, pins in parse(args.before)}
    after = {name: (master, pins) for master, name, pins in parse(args.after)}
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    kept = sorted(set(before) & set(after))
    resized = [name for name in kept if before[name][0] != after[name][0]]
    reconnected = [name for name in kept if before[name][0] == after[name][0] and before[name][1] != after[name][1]]

    print(f"before: {args.before}, {len(before)} cells")
    print(f"after: {args.after}, {len(after)} cells")
    for name in added:
        master, pins = after[name]
        connections = " ".join(f"{pin}={net}" for pin, net in sorted(pins.items()))
        print(f"added {name} {master} {connections}")
    for name in removed:
        print(f"removed {name} {before[name][0]}")
    for name in resized:
        print(f"resized {name} {before[name][0]} -> {after[name][0]}")
    for name in reconnected:
        old_pins = before[name][1]
        new_pins = after[name][1]
        changes = " ".join(f"{pin}: {old_pins.get(pin)} -> {new_pins.get(pin)}"
                           for pin in sorted(set(old_pins) | set(new_pins)) if old_pins.get(pin) != new_pins.get(pin))
        print(f"reconnected {name} {before[name][0]} {changes}")
    print(f"{len(added)} added, {len(removed)} removed, {len(resized)} resized, {len(reconnected)} reconnected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
