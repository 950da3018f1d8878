#!/usr/bin/env python3
import argparse
import os
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

# Run by openroad on a copy of the start database: both staging SRAMs and one bank are removed from it.
EDIT = """
import odb, sys
db = odb.read_db(odb.dbDatabase.create(), sys.argv[1])
macros = [inst for inst in db.getChip().getBlock().getInsts() if inst.getMaster().isBlock()]
removed = [inst for inst in macros if inst.getMaster().getName() == "fakeregfile_64x64"]
removed += [inst for inst in macros if inst.getMaster().getName() == "fakeram_256x128"][:1]
for inst in removed:
    odb.dbInst.destroy(inst)
odb.write_db(db, sys.argv[1])
print(f"REMOVED {len(removed)}")
"""


def main():
    parser = argparse.ArgumentParser(description="scripts/utilization.py must fail on an edited start database.")
    parser.add_argument("--results", default="build/flow/fxc/results/asap7/fxc/base")
    args = parser.parse_args()
    database = os.path.join(args.results, "4_cts.odb")
    start = os.path.join(args.results, "2_floorplan.odb")
    for path in (database, start):
        if not os.path.isfile(path):
            sys.exit(f"FAIL: {path} is missing")

    with tempfile.TemporaryDirectory(prefix="utilization_") as work:
        shutil.copy(start, f"{work}/2_floorplan.odb")
        with open(f"{work}/edit.py", "w") as script:
            script.write(EDIT)
        edit = subprocess.run(["openroad", "-python", "-exit", f"{work}/edit.py", f"{work}/2_floorplan.odb"],
                              capture_output=True, text=True)
        if edit.returncode != 0 or "REMOVED 3" not in edit.stdout:
            sys.exit("FAIL: the edited database could not be made")
        check = subprocess.run(["openroad", "-python", "-exit", f"{ROOT}/scripts/utilization.py", database,
                                "--start", f"{work}/2_floorplan.odb"], cwd=ROOT, capture_output=True, text=True)
        print(check.stdout)
        if check.returncode == 0 or "FAIL utilization: utilization at the start" not in check.stdout:
            sys.exit("FAIL: utilization.py passed a start database without three of its SRAMs")
    print("PASS: utilization.py fails on a start database without three of its SRAMs")


main()
