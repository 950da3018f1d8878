#!/usr/bin/env python3
import os
import re
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

# The east register of the stream pipeline is fed from the west register, which drops the middle stage.
EDITS = [(r"out_valid <= middle_valid;", "out_valid <= west_valid;"),
         (r"out_head <= middle_head;", "out_head <= west_head;"),
         (r"out_data <= middle_data;", "out_data <= west_data;"),
         (r"\.en      \(middle_valid\)", ".en      (west_valid)")]


def main():
    with tempfile.TemporaryDirectory(prefix="stream_latency_") as work:
        shutil.copytree(f"{ROOT}/rtl", f"{work}/rtl")
        path = f"{work}/rtl/fxc_stream_pipe.sv"
        text = open(path).read()
        for old, new in EDITS:
            text, count = re.subn(old, new, text)
            if count != 1:
                sys.exit(f"FAIL: '{old}' is not in fxc_stream_pipe.sv once")
        open(path, "w").write(text)
        check = subprocess.run([sys.executable, f"{ROOT}/scripts/stream_latency.py", "--rtl", f"{work}/rtl",
                                "--work", f"{work}/check"], cwd=ROOT, capture_output=True, text=True)
        print(check.stdout)
        if check.returncode != 1 or "FAIL: u_west takes 2 to 2 cycles" not in check.stdout:
            sys.exit("FAIL: stream_latency.py passed a copy with two stream stages")
    print("PASS: stream_latency.py fails on a copy with two stream stages")


main()
