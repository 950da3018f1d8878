#!/usr/bin/env python3
import argparse
import os
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

# Run by openroad on a copy of the database: two of every five LVT cells become their SLVT twins.
EDIT = """
import odb, sys
db = odb.read_db(odb.dbDatabase.create(), sys.argv[1])
masters = {master.getName(): master for library in db.getLibs() for master in library.getMasters()}
swapped = 0
for index, inst in enumerate(db.getChip().getBlock().getInsts()):
    name = inst.getMaster().getName()
    twin = masters.get(name[:-2] + "_SL") if name.endswith("75t_L") else None
    if twin is not None and index % 5 < 2 and inst.swapMaster(twin):
        swapped += 1
odb.write_db(db, sys.argv[1])
print(f"SWAPPED {swapped}")
"""


def main():
    parser = argparse.ArgumentParser(description="scripts/slvt_share.py must fail on an edited database.")
    parser.add_argument("--database", default="build/flow/fxc/results/asap7/fxc/base/4_cts.odb")
    args = parser.parse_args()
    if not os.path.isfile(args.database):
        sys.exit(f"FAIL: {args.database} is missing")

    with tempfile.TemporaryDirectory(prefix="slvt_") as work:
        shutil.copy(args.database, f"{work}/edited.odb")
        with open(f"{work}/edit.py", "w") as script:
            script.write(EDIT)
        edit = subprocess.run(["openroad", "-python", "-exit", f"{work}/edit.py", f"{work}/edited.odb"],
                              capture_output=True, text=True)
        if edit.returncode != 0 or "SWAPPED" not in edit.stdout:
            sys.exit("FAIL: the edited database could not be made")
        print(edit.stdout.splitlines()[-1])
        check = subprocess.run(["openroad", "-python", "-exit", f"{ROOT}/scripts/slvt_share.py", f"{work}/edited.odb"],
                               cwd=ROOT, capture_output=True, text=True)
        print(check.stdout)
        if check.returncode == 0 or "are SLVT, limit 35%" not in check.stdout:
            sys.exit("FAIL: slvt_share.py passed a database with 40% more SLVT cells")
    print("PASS: slvt_share.py fails when two of every five LVT cells are SLVT")


main()
