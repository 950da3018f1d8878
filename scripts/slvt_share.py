#!/usr/bin/env -S openroad -python -exit
import argparse
import os
import re
import sys

import odb

MAX_SHARE = 35.0    # percent of the cells
FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
PHYSICAL = ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP")


def fail(message):
    print(f"FAIL slvt share: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells in fxc.")
    parser.add_argument("database", nargs="?", default="build/flow/fxc/results/asap7/fxc/base/6_final.odb")
    args = parser.parse_args()

    if not os.path.isfile(args.database):
        fail(f"{args.database} is missing")
    db = odb.read_db(odb.dbDatabase.create(), args.database)
    if db is None or db.getChip() is None or db.getChip().getBlock() is None:
        fail(f"cannot read {args.database}")

    # Taps, fillers and decaps have no logic, so they count on neither side.
    counts = {name: 0 for name in FLAVOURS.values()}
    areas = {name: 0 for name in FLAVOURS.values()}
    unknown = set()
    for inst in db.getChip().getBlock().getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in PHYSICAL or master.getName().startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        match = re.search(r"_ASAP7_75t_(L|SL|R)$", master.getName())
        if not match:
            unknown.add(master.getName())
            continue
        counts[FLAVOURS[match.group(1)]] += 1
        areas[FLAVOURS[match.group(1)]] += master.getWidth() * master.getHeight()
    if unknown:
        fail(f"cells of no known flavour: {sorted(unknown)[:5]}")
    total = sum(counts.values())
    if not total:
        fail(f"{args.database} has no standard cells")

    count_share = 100 * counts["SLVT"] / total
    area_share = 100 * areas["SLVT"] / sum(areas.values())
    scale = db.getChip().getBlock().getDbUnitsPerMicron() ** 2
    for name in FLAVOURS.values():
        print(f"{name:5} {counts[name]:7d} cells {areas[name] / scale:9.1f} um2")
    print(f"SLVT share: {count_share:.1f}% of the cells, {area_share:.1f}% of the cell area")
    if count_share > MAX_SHARE:
        fail(f"{count_share:.1f}% of the cells are SLVT, limit {MAX_SHARE:.0f}%")
    print(f"PASS slvt share: {count_share:.1f}% of the cells, limit {MAX_SHARE:.0f}%")


main()
