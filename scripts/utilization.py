#!/usr/bin/env -S openroad -python -exit
import argparse
import os
import re
import sys

import odb

START_UTILIZATION = 53.0    # percent of the core, cells and macros, at the start
START_TOLERANCE = 1.0       # percentage points
SKIPPED = ("FILLER", "DECAP")


def fail(message):
    print(f"FAIL utilization: {message}")
    sys.exit(1)


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def union_area(boxes):
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    ys = sorted({y for box in boxes for y in (box[1], box[3])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            if any(box[0] <= left and right <= box[2] and box[1] <= bottom and top <= box[3] for box in boxes):
                area += (right - left) * (top - bottom)
    return area


def measure(path, halo_x, halo_y):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    db = odb.read_db(odb.dbDatabase.create(), path)
    if db is None or db.getChip() is None or db.getChip().getBlock() is None:
        fail(f"cannot read {path}")
    block = db.getChip().getBlock()
    scale = block.getDbUnitsPerMicron() ** 2
    halo_x = round(halo_x * block.getDbUnitsPerMicron())
    halo_y = round(halo_y * block.getDbUnitsPerMicron())
    core = block.getCoreArea()
    if core.dx() * core.dy() == 0:
        fail(f"{path} has no core area")

    cells = macros = count = 0
    keepouts = []
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight()
        if master.isBlock():
            macros += area
            box = inst.getBBox()
            keepouts.append((max(box.xMin() - halo_x, core.xMin()), max(box.yMin() - halo_y, core.yMin()),
                             min(box.xMax() + halo_x, core.xMax()), min(box.yMax() + halo_y, core.yMax())))
        elif master.getType() != "CORE_SPACER" and not master.getName().startswith(SKIPPED):
            cells += area
            count += 1
    if not count:
        fail(f"{path} has no standard cells")
    core_area = core.dx() * core.dy()
    free_area = core_area - union_area(keepouts)
    figures = {
        "cells": count,
        "cell_um2": cells / scale,
        "macro_um2": macros / scale,
        "core_um2": core_area / scale,
        "free_um2": free_area / scale,
        "cell_percent": 100 * cells / free_area,
        "core_percent": 100 * (cells + macros) / core_area,
    }
    print(f"{path}:")
    print(f"  {count} standard cells, {figures['cell_um2']:.0f} um2; macros {figures['macro_um2']:.0f} um2")
    print(f"  core {figures['core_um2']:.0f} um2, of which {figures['free_um2']:.0f} um2 lie outside the macros"
          " and their halos")
    print(f"  standard cells over that free area: {figures['cell_percent']:.1f}%")
    print(f"  cells and macros over the whole core: {figures['core_percent']:.1f}%")
    return figures


def main():
    parser = argparse.ArgumentParser(description="Utilization of fxc at the start and in the routed design.")
    parser.add_argument("database", nargs="?", default="build/flow/fxc/results/asap7/fxc/base/6_final.odb")
    parser.add_argument("--start", help="database at the start, by default 2_floorplan.odb beside the first")
    parser.add_argument("--config", default="flow/fxc/config.mk")
    args = parser.parse_args()

    if not os.path.isfile(args.config):
        fail(f"{args.config} is missing")
    settings = read_settings(args.config)
    try:
        halo_x = float(settings["MACRO_ROWS_HALO_X"])
        halo_y = float(settings["MACRO_ROWS_HALO_Y"])
    except (KeyError, ValueError):
        fail(f"{args.config} gives no MACRO_ROWS_HALO_X and MACRO_ROWS_HALO_Y")
    start = args.start or os.path.join(os.path.dirname(args.database), "2_floorplan.odb")

    measure(args.database, halo_x, halo_y)
    figures = measure(start, halo_x, halo_y)

    low, high = START_UTILIZATION - START_TOLERANCE, START_UTILIZATION + START_TOLERANCE
    if not low <= figures["core_percent"] <= high:
        fail(f"utilization at the start is {figures['core_percent']:.1f}%, outside {low:.0f}% to {high:.0f}%")
    print(f"PASS utilization: {figures['core_percent']:.1f}% at the start, within {low:.0f}% to {high:.0f}%")


main()
