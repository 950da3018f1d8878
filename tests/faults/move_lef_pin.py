#!/usr/bin/env python3
import re
import sys

# Deliberate test bug: one pin of the LEF moves north by the given distance in um.
path, name, distance = sys.argv[1], sys.argv[2], float(sys.argv[3])
text = open(path).read()
block = re.search(rf"^\s*PIN {re.escape(name)}\n.*?^\s*END {re.escape(name)}\n", text, re.S | re.M)
if not block:
    sys.exit(f"{path} has no pin {name}")


def shift(rect):
    x0, y0, x1, y1 = rect.group(2).split()
    return f"{rect.group(1)}{x0} {float(y0) + distance:.3f} {x1} {float(y1) + distance:.3f} ;"


moved, count = re.subn(r"(RECT\s+)([-\d.\s]+?)\s*;", shift, block.group(0))
if not count:
    sys.exit(f"{path}: pin {name} has no RECT")
open(path, "w").write(text[:block.start()] + moved + text[block.end():])
print(f"moved {name} by {distance} um in {path}")
