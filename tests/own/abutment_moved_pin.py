#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
M4_PITCH = 0.048    # um


def pin_block(text, name):
    match = re.search(rf"^\s*PIN {re.escape(name)}\n.*?^\s*END {re.escape(name)}\n", text, re.S | re.M)
    if not match:
        sys.exit(f"FAIL: pin {name} is not in the LEF")
    return match


def move_pin(text, name, dy):
    block = pin_block(text, name)

    def shift(rect):
        x0, y0, x1, y1 = (float(value) for value in rect.group(2).split())
        return f"{rect.group(1)}{x0:g} {y0 + dy:.3f} {x1:g} {y1 + dy:.3f} ;"

    moved = re.sub(r"(RECT\s+)([-\d.\s]+?)\s*;", shift, block.group(0))
    return text[:block.start()] + moved + text[block.end():]


def relayer_pin(text, name, layer):
    block = pin_block(text, name)
    return text[:block.start()] + re.sub(r"LAYER \w+", f"LAYER {layer}", block.group(0)) + text[block.end():]


def place_pin(text, name, layer, rect):
    block = pin_block(text, name)
    placed = re.sub(r"LAYER \w+", f"LAYER {layer}", block.group(0))
    placed = re.sub(r"RECT\s+[-\d.\s]+?\s*;", f"RECT  {rect} ;", placed)
    return text[:block.start()] + placed + text[block.end():]


def remove_pin(text, name):
    block = pin_block(text, name)
    return text[:block.start()] + text[block.end():]


def remove_all_pins(text):
    return re.sub(r"^\s*PIN (\S+)\n.*?^\s*END \1\n", "", text, flags=re.S | re.M)


def move_row(text, name, dy):
    def shift(row):
        fields = row.group(0).split()
        fields[5] = f"{float(fields[5]) + dy:.3f}"
        return f"{fields[0]:<4} {fields[1]:<22} {fields[2]:<6} {fields[3]:<5} {float(fields[4]):9.3f} {float(fields[5]):9.3f}"

    moved, count = re.subn(rf"^\S+\s+{re.escape(name)}\s.*$", shift, text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"FAIL: {name} is not in the pin-order file")
    return moved


def run(lef, pins=None):
    command = [sys.executable, f"{ROOT}/scripts/check_abutment.py"] + lef + (["--pins", pins] if pins else [])
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True)


def main():
    parser = argparse.ArgumentParser(description="scripts/check_abutment.py must fail on a moved pin and other bad views.")
    parser.add_argument("--lef", default="build/views/fxc/fxc.lef")
    parser.add_argument("--pins", default="build/views/fxc/fxc.pins")
    args = parser.parse_args()
    for path in (args.lef, args.pins):
        if not os.path.isfile(path):
            sys.exit(f"FAIL: {path} is missing")
    lef = open(args.lef).read()
    pins = open(args.pins).read()

    clean = run([args.lef], args.pins)
    if clean.returncode != 0:
        print(clean.stdout + clean.stderr)
        sys.exit("FAIL: check_abutment.py fails on the unedited views, so a failure below would prove nothing")

    # CASES
    # Each writes an edited LEF (and pin-order file) and names text the failure must print.
    cases = [
        ("stream_in_data[5] one M4 track north", lambda: (move_pin(lef, "stream_in_data[5]", M4_PITCH), None),
         "stream_out_data[5] of the west copy sits at y"),
        ("chain_out_tag[3] on M5", lambda: (relayer_pin(lef, "chain_out_tag[3]", "M5"), None),
         "chain_out_tag[3] is on M5 and chain_in_tag[3] on M6"),
        ("stream_out_head[2] removed", lambda: (remove_pin(lef, "stream_out_head[2]"), None),
         "stream_out_head[2] is missing from the west copy"),
        ("scan_en moved onto the west edge", lambda: (place_pin(lef, "scan_en", "M4", "0 80.016 0.084 80.04"), None),
         "scan_en of the east copy sits on the seam without a partner"),
        ("no pins", lambda: (remove_all_pins(lef), None), "has no signal pins"),
        ("missing LEF", lambda: (None, None), "cannot read"),
        ("LEF that is not text", lambda: (b"\xff\xfe\x00MACRO", None), "cannot read"),
        ("pin-order row of chain_in_valid moved", lambda: (lef, move_row(pins, "chain_in_valid", M4_PITCH)),
         "chain_in_valid is at"),
    ]

    misses = 0
    with tempfile.TemporaryDirectory(prefix="abutment_") as work:
        for index, (name, make, expected) in enumerate(cases):
            edited_lef, edited_pins = make()
            lef_path = f"{work}/case{index}.lef"
            pins_path = None
            if edited_lef is not None:
                open(lef_path, "wb" if isinstance(edited_lef, bytes) else "w").write(edited_lef)
            if edited_pins is not None:
                pins_path = f"{work}/case{index}.pins"
                open(pins_path, "w").write(edited_pins)
            check = run([lef_path], pins_path)
            said = [line for line in check.stdout.splitlines() if line.startswith("FAIL")]
            caught = check.returncode != 0 and any(expected in line for line in said)
            print(f"{'PASS' if caught else 'MISS'}: {name}: exit {check.returncode}")
            for line in said[:3]:
                print(f"    {line}")
            misses += not caught
    if misses:
        sys.exit(f"FAIL: check_abutment.py missed {misses} of {len(cases)} bad inputs")
    print(f"PASS: check_abutment.py fails on each of {len(cases)} bad inputs")


main()
