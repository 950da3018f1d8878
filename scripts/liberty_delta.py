#!/usr/bin/env python3
"""Compares two Liberty views of one block arc by arc: the same pins and arcs in the same order,
and the largest change of any table value (delays and constraints, in the file's time unit).
Used for the integration notes of an ECO release (make sat-views-delta). Fails when the files
hold different pins or arcs, or when no arc is read.

    liberty_delta.py OLD.lib NEW.lib
"""
import re
import sys

ARC = re.compile(r'pin\s*\(\s*"?([^")]+)"?\s*\)|(cell_rise|cell_fall|rise_transition|fall_transition|'
                 r'rise_constraint|fall_constraint)\s*\([^)]*\)\s*\{[^}]*?values\s*\(([^;]*)\);')
NUMBER = re.compile(r"-?\d+\.?\d*(?:[eE]-?\d+)?")


def arcs(path):
    pin, result = None, []
    for match in ARC.finditer(open(path).read()):
        if match.group(1):
            pin = match.group(1)
        else:
            result.append((pin, match.group(2), [float(v) for v in NUMBER.findall(match.group(3))]))
    if not result:
        sys.exit(f"{path}: no timing table read")
    return result


def main():
    old, new = arcs(sys.argv[1]), arcs(sys.argv[2])
    if [(p, k, len(v)) for p, k, v in old] != [(p, k, len(v)) for p, k, v in new]:
        sys.exit(f"the two views hold different pins or arcs ({len(old)} and {len(new)} tables)")
    worst = {}
    for (pin, kind, a), (_, _, b) in zip(old, new):
        change = max(abs(x - y) for x, y in zip(a, b))
        key = "transition" if "transition" in kind else "constraint" if "constraint" in kind else "delay"
        if change > worst.get(key, (-1,))[0]:
            worst[key] = (change, pin, kind)
    print(f"{len(old)} tables, the same pins and arcs")
    for key, (change, pin, kind) in sorted(worst.items()):
        print(f"largest {key} change: {change:.2f} on {pin} ({kind})")


if __name__ == "__main__":
    sys.exit(main())
