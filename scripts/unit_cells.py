#!/usr/bin/env python3
import argparse
import glob
import gzip
import json
import os
import re
import subprocess
import sys

# Synthesizes the block with its hierarchy kept, mapped like the flow (LVT at the slow corner), and
# counts the logic cells under each unit instance of the top. Logic cells leave out buffers,
# inverters used as buffers are kept, tie cells and SRAMs.
NOT_LOGIC = re.compile(r"^(BUFx|HB|TIE|fakeram|fakeregfile)")
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="designs/fxc.json")
    parser.add_argument("--work", default="build/unit_cells")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    # LIBRARIES
    libraries = []
    for path in sorted(glob.glob(f"{arguments.flow_home}/platforms/asap7/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*")):
        plain = os.path.join(arguments.work, os.path.basename(path).removesuffix(".gz"))
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as source, open(plain, "w") as target:
            target.write(source.read())
        libraries.append(plain)
    if len(libraries) < 5:
        sys.exit(f"FAIL: found {len(libraries)} LVT slow-corner libraries")
    macros = ["platforms/asap7/lib/NLDM/fakeram_256x128.lib", "platforms/asap7/lib/NLDM/fakeregfile_64x64.lib"]
    blackboxes = [f"{arguments.flow_home}/{path}" for path in macros if os.path.isfile(f"{arguments.flow_home}/{path}")]

    # SYNTHESIS
    design = json.load(open(arguments.design))
    top = design.get("top", "fxc")
    liberty = " ".join(f"-liberty {path}" for path in libraries)
    script = os.path.join(arguments.work, "synth.ys")
    report = os.path.abspath(os.path.join(arguments.work, "stat.json"))
    with open(script, "w") as output:
        for path in libraries + blackboxes:
            output.write(f"read_liberty -lib -ignore_miss_func {path}\n")
        output.write(f"read_slang {' '.join(design['files'])} --top {top} --keep-hierarchy\n")
        output.write(f"hierarchy -check -top {top}\n")
        output.write(f"synth -top {top} -noabc\n")
        output.write(f"dfflibmap {liberty} -dont_use *_ASAP7_75t_SL -dont_use DFFHQx4*\n")
        output.write(f"abc {liberty} -dont_use *_ASAP7_75t_SL\n")
        output.write("opt_clean -purge\n")
        output.write(f"tee -o {report} stat -json\n")
    log = os.path.join(arguments.work, "yosys.log")
    with open(log, "w") as output:
        if subprocess.run(["yosys", "-s", script], stdout=output, stderr=subprocess.STDOUT).returncode:
            sys.exit(f"FAIL: yosys stopped, see {log}")

    # COUNTS
    modules = {name.lstrip("\\"): module for name, module in json.load(open(report))["modules"].items()}
    cache = {}

    def count(module):
        if module in cache:
            return cache[module]
        logic = flops = 0
        for cell, number in modules[module]["num_cells_by_type"].items():
            if cell in modules:
                inner = count(cell)
                logic += number * inner[0]
                flops += number * inner[1]
            elif not NOT_LOGIC.match(cell) and not cell.startswith("$"):
                logic += number
                if FLOP.match(cell):
                    flops += number
        cache[module] = (logic, flops)
        return cache[module]

    top_name = top
    total = count(top_name)
    units = {}
    for cell, number in modules[top_name]["num_cells_by_type"].items():
        if cell in modules:
            logic, flops = count(cell)
            unit = re.sub(r"\$.*", "", cell)
            previous = units.get(unit, (0, 0, 0))
            units[unit] = (previous[0] + number, previous[1] + number * logic, previous[2] + number * flops)
    own = total[0] - sum(unit[1] for unit in units.values())
    print(f"{'Unit':24} {'Copies':>6} {'Logic cells':>12} {'Flops':>8}")
    for unit, (copies, logic, flops) in sorted(units.items(), key=lambda item: -item[1][1]):
        print(f"{unit:24} {copies:6} {logic:12,} {flops:8,}")
    print(f"{'top glue':24} {'':6} {own:12,}")
    print(f"{'total':24} {'':6} {total[0]:12,} {total[1]:8,}")


if __name__ == "__main__":
    main()
