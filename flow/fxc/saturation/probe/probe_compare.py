#!/usr/bin/env python3
"""Counts the nets whose routing differs between two DEFs of one design (router probe)."""
import re
import sys


def routes(path):
    text = open(path).read()
    start, end = text.find("\nNETS "), text.find("END NETS")
    if start < 0 or end < 0:
        sys.exit(f"{path}: no NETS section")
    result = {}
    for block in text[start:end].split(" ;\n"):
        match = re.search(r"^\s*-\s+(\S+)", block, re.M)
        if match:
            body = block[block.find("ROUTED"):] if "ROUTED" in block else ""
            result[match.group(1)] = re.sub(r"\s+", " ", body)
    if not result:
        sys.exit(f"{path}: no nets read")
    return result


before, after = routes(sys.argv[1]), routes(sys.argv[2])
changed = [name for name in before if name in after and before[name] != after[name]]
print(f"{sys.argv[3] if len(sys.argv) > 3 else 'probe'}: {len(before)} nets before, "
      f"{len(changed)} with other wires after, {len([n for n in after if n not in before])} new")
