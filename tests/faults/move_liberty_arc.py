#!/usr/bin/env python3
import re
import sys

# Deliberate test bug: the setup arc of one input moves 20 ps later in the Liberty model.
path, pin, shift = sys.argv[1], sys.argv[2], float(sys.argv[3])
text = open(path).read()
start = text.index(f'pin("{pin}")')
position = text.index("timing_type : setup_rising;", start)
group = text.rindex("timing()", start, position)
depth = 0
for end in range(text.index("{", group), len(text)):
    depth += {"{": 1, "}": -1}.get(text[end], 0)
    if depth == 0:
        break
timing = text[group:end + 1]
value = re.search(r'rise_constraint\(scalar\) \{\s*values\("([-\d.]+)"\)', timing).group(1)
edited = timing.replace(f'"{value}"', f'"{float(value) + shift:.5f}"', 1)
if edited == timing:
    sys.exit(f"{path}: the setup arc of {pin} was not changed")
open(path, "w").write(text[:group] + edited + text[end + 1:])
print(f"setup of {pin} moved from {value} to {float(value) + shift:.5f} in {path}")
