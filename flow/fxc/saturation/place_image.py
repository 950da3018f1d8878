#!/usr/bin/env python3
"""Map of the ECO's new cells on the block's outline, as SVG, from the placement scripts that
place.py wrote and the layout that it read (rows and filler of the routed block)."""
import argparse
import json
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="sat_layout_1.json")
    parser.add_argument("--place", nargs="+", required=True, help="sat_place_*.tcl")
    parser.add_argument("--svg", required=True)
    args = parser.parse_args()
    layout = json.load(open(args.layout))
    dbu = layout["dbu"]
    rows = layout["rows"]
    fillers = layout["fillers"]
    if not rows or not fillers:
        raise SystemExit("layout without rows or filler")
    x_max = max(x + width for _, _, x, _, width in fillers) / dbu
    y_min = min(row["y"] for row in rows) / dbu
    y_max = max(row["y"] + row["height"] for row in rows) / dbu
    cells = []
    for path in args.place:
        text = open(path).read()
        block = text[text.index("set sat_placement {"):text.index("set sat_fill {")]
        cells += [(int(x) / dbu, int(y) / dbu) for x, y in re.findall(r"\} (\d+) (\d+) \w+\}", block)]
    if not cells:
        raise SystemExit("no placed cells read")
    scale = 4
    width, height = (x_max + 4) * scale, (y_max + 4) * scale
    out = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{height:.0f}">',
           f'<rect width="{width:.0f}" height="{height:.0f}" fill="white"/>',
           f'<rect x="{2 * scale}" y="{2 * scale}" width="{x_max * scale:.1f}" height="{(y_max - y_min) * scale:.1f}" '
           'fill="#eeeeee" stroke="black"/>']
    for x, y in cells:
        out.append(f'<circle cx="{(x + 2) * scale:.1f}" cy="{(y_max - y + 2) * scale:.1f}" r="2" fill="#c00000"/>')
    out.append("</svg>")
    open(args.svg, "w").write("\n".join(out) + "\n")
    print(f"place_image: {len(cells)} cells")


if __name__ == "__main__":
    main()
