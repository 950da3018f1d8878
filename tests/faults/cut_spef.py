#!/usr/bin/env python3
import os
import sys

# Deliberate test bug: every other net loses its parasitics in the SPEF.
path = sys.argv[1]
kept = dropped = 0
with open(path) as source, open(path + ".cut", "w") as target:
    skipping = False
    for line in source:
        if line.startswith("*D_NET"):
            skipping = (kept + dropped) % 2 == 1
            if skipping:
                dropped += 1
            else:
                kept += 1
        if not skipping:
            target.write(line)
        if line.startswith("*END"):
            skipping = False
if not dropped:
    sys.exit(f"{path} has no nets to drop")
os.replace(path + ".cut", path)
print(f"dropped {dropped} of {kept + dropped} nets from {path}")
