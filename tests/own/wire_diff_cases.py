#!/usr/bin/env python3
"""Runs the ECO's wire sorter (flow/fxc/saturation/wire_diff.py) on the small DEFs of
tests/cases/wire_diff: a net with the same runs split otherwise, a net that lost its patch, a net
moved by one track, a touched net and a new one must each fall in their class, and a DEF with a
routing token the sorter cannot read must make it fail."""
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests/cases/wire_diff"
SORTER = ROOT / "flow/fxc/saturation/wire_diff.py"


def run(final, listing):
    return subprocess.run([sys.executable, str(SORTER), str(CASES / "start.def"), str(CASES / final),
                           "--touched", str(CASES / "touched.txt"), "--list", listing],
                          capture_output=True, text=True)


def main():
    failures = []
    with tempfile.TemporaryDirectory() as work:
        listing = f"{work}/classes.txt"
        result = run("final.def", listing)
        if result.returncode != 0:
            failures.append(f"good input: exit {result.returncode}: {result.stderr.strip()}")
        else:
            got = sorted(tuple(reversed(line.split("\t"))) for line in Path(listing).read_text().split("\n") if line)
            want = sorted(tuple(line.split("\t")) for line in (CASES / "expected.txt").read_text().split("\n") if line)
            if got != want:
                failures.append(f"good input: classes {got}, expected {want}")
        result = run("bad.def", f"{work}/bad.txt")
        if result.returncode == 0:
            failures.append("bad input: the sorter passed a token it cannot read")
    for failure in failures:
        print(f"FAIL {failure}")
    print("wire_diff cases:", "FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
