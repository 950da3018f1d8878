#!/usr/bin/env python3
import re
import sys

# Deliberate test bug: two neighbouring flops of one chain trade places in the chain record.
path, chain, position = sys.argv[1], int(sys.argv[2]), int(sys.argv[3])
lines = open(path).read().split("\n")
start = lines.index(next(line for line in lines if re.match(rf"chain {chain} ", line)))
first, second = start + 1 + position, start + 2 + position
pattern = re.compile(r"^(\s*\d+ )(\S+)( \d+)$")
a, b = pattern.match(lines[first]), pattern.match(lines[second])
if not a or not b:
    sys.exit(f"{path}: chain {chain} has no flops at {position} and {position + 1}")
lines[first] = a.group(1) + b.group(2) + a.group(3)
lines[second] = b.group(1) + a.group(2) + b.group(3)
open(path, "w").write("\n".join(lines))
print(f"swapped {a.group(2)} and {b.group(2)} in chain {chain}")
