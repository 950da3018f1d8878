#!/usr/bin/env python3
"""Slots for the ECO's new cells in the filler of the routed block, nearest their connections."""
import argparse
import bisect
import json
import math


def targets(cells, anchors, links, rounds=50):
    """Each new cell goes to the mean of its fixed anchors and its linked new cells."""
    position = {}
    for name in cells:
        points = anchors.get(name, [])
        if points:
            position[name] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    known = [p for p in position.values()]
    centre = (sum(x for x, _ in known) / len(known), sum(y for _, y in known) / len(known))
    for name in cells:
        position.setdefault(name, centre)
    for _ in range(rounds):
        moved = {}
        for name in cells:
            points = list(anchors.get(name, [])) + [position[other] for other in links.get(name, [])]
            if points:
                moved[name] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
            else:
                moved[name] = position[name]
        position = moved
    return position


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="rows, filler and new cells from the database")
    parser.add_argument("--tcl", required=True, help="placement commands")
    parser.add_argument("--pad", type=int, default=1, help="free sites on each side of a new cell")
    parser.add_argument("--bin", type=float, default=5.0, help="side of a density bin, um")
    parser.add_argument("--bin-cap", type=float, default=0.06,
                        help="largest share of a bin's area that new cells may take")
    args = parser.parse_args()
    layout = json.load(open(args.layout))

    site = layout["site_width"]
    rows = {row["y"]: row for row in layout["rows"]}
    row_ys = sorted(rows)
    fillers = {}
    for name, master, x, y, width in layout["fillers"]:
        fillers.setdefault(y, []).append((x, x + width, name, master))
    for y in fillers:
        fillers[y].sort()

    # Free intervals are runs of abutting filler cells.
    free = {}
    for y, items in fillers.items():
        runs = []
        for start, end, _, _ in items:
            if runs and runs[-1][1] == start:
                runs[-1][1] = end
            else:
                runs.append([start, end])
        free[y] = runs

    cells = {name: width for name, width in layout["cells"]}
    anchors = {name: [tuple(p) for p in points] for name, points in layout["anchors"].items()}
    links = layout["links"]
    position = targets(cells, anchors, links)

    # New cells are spread: each density bin takes new cells up to a share of its area, so that
    # their pins and nets find free tracks among the kept wires.
    dbu = layout["dbu"]
    bin_size = args.bin * dbu
    bin_cap = args.bin_cap * bin_size * bin_size
    bin_used = {}
    heights = {y: rows[y]["height"] for y in rows}

    def bin_of(x, y, width):
        return (int((x + width / 2) // bin_size), int((y + heights[y] / 2) // bin_size))

    def snap(x, low, high):
        x = min(max(x, low), high)
        x = low + round((x - low) / site) * site
        return min(x, high - (high - low) % site)

    def slot_in_run(want, low, high, width, y):
        """The place nearest want in the run whose bin has room, or None."""
        steps = int((high - low) // (bin_size / 2)) + 1
        for step in range(steps + 1):
            for sign in ((1,) if step == 0 else (-1, 1)):
                x = snap(want + sign * step * bin_size / 2, low, high)
                if bin_used.get(bin_of(x, y, width), 0) + width * heights[y] <= bin_cap:
                    return x
        return None

    placed = {}
    order = sorted(cells, key=lambda name: (-cells[name], name))
    for name in order:
        width = cells[name]
        tx, ty = position[name]
        best = None
        first = bisect.bisect_left(row_ys, ty)
        for offset in range(len(row_ys)):
            candidates = [i for i in (first - offset - 1, first + offset) if 0 <= i < len(row_ys)]
            if best and min(abs(row_ys[i] - ty) for i in candidates) > best[0]:
                break
            for index in candidates:
                y = row_ys[index]
                for run in free.get(y, []):
                    low = run[0] + args.pad * site
                    high = run[1] - args.pad * site - width
                    if high < low:
                        continue
                    x = slot_in_run(tx - width / 2, low, high, width, y)
                    if x is None:
                        continue
                    cost = math.hypot(x + width / 2 - tx, y + rows[y]["height"] / 2 - ty)
                    if best is None or cost < best[0]:
                        best = (cost, y, x, run)
        if best is None:
            raise SystemExit(f"no slot for {name}")
        _, y, x, run = best
        free[y].remove(run)
        if x > run[0]:
            free[y].append([run[0], x])
        if run[1] > x + width:
            free[y].append([x + width, run[1]])
        free[y].sort()
        placed[name] = (x, y, rows[y]["orient"])
        key = bin_of(x, y, width)
        bin_used[key] = bin_used.get(key, 0) + width * heights[y]

    # Fillers under a new cell go, and the gaps beside it are filled again.
    removed = []
    added = []
    fill = sorted(layout["fill_masters"], key=lambda item: -item[1])
    for y, items in fillers.items():
        cells_here = sorted((x, x + cells[name]) for name, (x, row, _) in placed.items() if row == y)
        if not cells_here:
            continue
        for start, end, filler, master in items:
            if not any(cx < end and start < cx_end for cx, cx_end in cells_here):
                continue
            removed.append(filler)
            spans = [(start, end)]
            for cx, cx_end in cells_here:
                spans = [piece for low, high in spans
                         for piece in ((low, min(high, cx)), (max(low, cx_end), high)) if piece[1] > piece[0]]
            for low, high in spans:
                while high - low > 0:
                    master_name, master_width = next(item for item in fill if item[1] <= high - low)
                    added.append((master_name, low, y))
                    low += master_width

    with open(args.tcl, "w") as out:
        out.write("# Written by flow/fxc/saturation/place.py\n")
        out.write("set sat_removed_fillers {\n")
        for filler in removed:
            out.write(f"  {{{filler}}}\n")
        out.write("}\nset sat_placement {\n")
        for name, (x, y, orient) in sorted(placed.items()):
            out.write(f"  {{{{{name}}} {x} {y} {orient}}}\n")
        out.write("}\nset sat_fill {\n")
        for master, x, y in added:
            out.write(f"  {{{master} {x} {y} {rows[y]['orient']}}}\n")
        out.write("}\n")
    distances = sorted(math.hypot(placed[n][0] + cells[n] / 2 - position[n][0],
                                  placed[n][1] - position[n][1]) for n in placed)
    fullest = max(bin_used.values()) / (bin_size * bin_size)
    print(f"place: {len(placed)} cells in filler, {len(removed)} fillers removed, {len(added)} added; "
          f"distance to target median {distances[len(distances) // 2] / layout['dbu']:.2f} um, "
          f"largest {distances[-1] / layout['dbu']:.2f} um; fullest {args.bin:g} um bin {100 * fullest:.1f}% new cells")


if __name__ == "__main__":
    main()
