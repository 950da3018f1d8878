#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


def main():
    parser = argparse.ArgumentParser(description="scripts/clock_insertion.py must fail on a moved port register.")
    parser.add_argument("--database", default="build/flow/fxc/results/asap7/fxc/base/4_cts.odb")
    args = parser.parse_args()
    if not os.path.isfile(args.database):
        sys.exit(f"FAIL: {args.database} is missing")

    with tempfile.TemporaryDirectory(prefix="moved_flop_") as work:
        environment = dict(os.environ, FLOW_HOME=os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                           FXC_TEST_DATABASE=os.path.abspath(args.database), FXC_TEST_WORK=work)
        edit = subprocess.run(["openroad", "-no_init", "-exit", f"{ROOT}/tests/own/moved_flop.tcl"], env=environment,
                              capture_output=True, text=True)
        moved = re.search(r"^MOVED (\S+)$", edit.stdout, re.M)
        if edit.returncode != 0 or not moved:
            print(edit.stdout[-2000:] + edit.stderr[-2000:])
            sys.exit("FAIL: the moved database could not be made")

        check = subprocess.run([sys.executable, f"{ROOT}/scripts/clock_insertion.py", "--database", f"{work}/moved.odb",
                                "--spef", f"{work}/moved.spef", "--work", f"{work}/check"],
                               cwd=ROOT, capture_output=True, text=True)
        print(check.stdout)
        outside = [line for line in check.stdout.splitlines()
                   if line.startswith("FAIL:") and "port registers outside" in line and moved.group(1) in line]
        if check.returncode != 1 or not outside:
            sys.exit(f"FAIL: clock_insertion.py did not report {moved.group(1)} outside the port window")
    print(f"PASS: clock_insertion.py fails with {moved.group(1)} moved onto the clock root")


main()
