#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import RESULTS, VT_NAMES, WRITE_NETLIST, run  # noqa: E402

BENCH = "tests/four_state/fxc_x_tb.sv"
CLOCK_GATE = "tests/four_state/icg_model.v"
TIME_LIMIT = 600    # seconds per simulation


def fail(message):
    sys.exit(f"FAIL: {message}")


def simulate(name, sources, work):
    os.makedirs(work, exist_ok=True)
    run(["iverilog", "-g2012", "-s", "fxc_x_tb", "-o", f"{work}/bench.vvp"] + sources, f"{work}/iverilog.log")

    log = f"{work}/vvp.log"
    try:
        with open(log, "w") as output:
            result = subprocess.run(["vvp", "-n", f"{work}/bench.vvp"], stdout=output, stderr=subprocess.STDOUT,
                                    timeout=TIME_LIMIT)
    except subprocess.TimeoutExpired:
        print(f"FAIL {name}: no end within {TIME_LIMIT} s, see {log}")
        return False
    lines = open(log).read().splitlines()
    passes = [line for line in lines if line.startswith("PASS:")]
    errors = [line for line in lines if line.startswith(("ERROR", "FAIL"))]
    if result.returncode != 0 or errors or len(passes) != 1:
        print(f"FAIL {name}: exit {result.returncode}, {len(errors)} error lines, see {log}")
        for line in errors[:10]:
            print("  " + line)
        return False
    print(f"PASS {name}: {passes[0][6:]}")
    return True


def rtl_sources(rtl):
    sources = []
    for path in json.load(open("designs/fxc.json"))["files"]:
        source = os.path.abspath(os.path.join(rtl, os.path.basename(path)))
        if not os.path.isfile(source):
            fail(f"{source} is missing")
        sources.append(source)
    return sources


def netlist_sources(database, netlist, flow_home, work):
    os.makedirs(work, exist_ok=True)
    if not netlist:
        netlist = f"{work}/fxc.v"
        with open(f"{work}/write_netlist.tcl", "w") as script:
            script.write(WRITE_NETLIST.format(database=database, netlist=netlist))
        run(["openroad", "-no_init", "-exit", f"{work}/write_netlist.tcl"], f"{work}/openroad.log")
    masters = set(re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", open(netlist).read(), re.M))

    # Liberty models, with the clock gate and the taps added
    libraries = []
    for vt in sorted({match.group(1) for match in map(re.compile(r"_ASAP7_75t_(\w+)$").search, masters) if match}):
        found = glob.glob(f"{flow_home}/platforms/asap7/lib/NLDM/asap7sc7p5t_*_{VT_NAMES[vt]}_TT_nldm_2*.lib*")
        if not found:
            fail(f"no Liberty for the {VT_NAMES[vt]} cells")
        libraries += sorted(found)
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {' '.join(libraries)}; write_verilog -noattr {work}/cells.v"],
        f"{work}/yosys.log")
    with open(f"{work}/own_cells.v", "w") as models:
        for master in sorted(masters):
            # Other threshold flavours of the clock gate, which the swap ECO may leave, behave alike.
            if re.fullmatch(r"ICGx1_ASAP7_75t_(SL|R)", master):
                models.write(f"module {master} (input CLK, input ENA, input SE, output GCLK);\n"
                             "  ICGx1_ASAP7_75t_L gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\nendmodule\n")
            elif master.startswith("ICG") and master != "ICGx1_ASAP7_75t_L":
                fail(f"no model for the clock gate {master}")
            if master.startswith("TAPCELL"):
                models.write(f"module {master};\nendmodule\n")
    return [netlist, f"{work}/cells.v", f"{work}/own_cells.v"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="rtl", help="folder with the RTL files that designs/fxc.json lists")
    parser.add_argument("--bench", default=BENCH, help="the four-state bench (a patched copy's for an ECO)")
    parser.add_argument("--database", default=f"{RESULTS}/3_place.odb")
    parser.add_argument("--netlist", help="simulate this netlist instead of writing one from the database")
    parser.add_argument("--runs", default="rtl,netlist", help="comma-separated: rtl, netlist")
    parser.add_argument("--work", default="build/four_state")
    arguments = parser.parse_args()

    runs = arguments.runs.split(",")
    if not runs or set(runs) - {"rtl", "netlist"}:
        fail(f"unknown run in --runs {arguments.runs}")
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    common = [arguments.bench, CLOCK_GATE] + sorted(glob.glob("sim/*.v"))
    needed = common + ([arguments.netlist or arguments.database] if "netlist" in runs else [])
    for path in needed:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    if len(common) < 4:
        fail("the SRAM models in sim/ are missing")
    for tool in ["iverilog", "vvp"] + (["yosys", "openroad"] if "netlist" in runs else []):
        if not shutil.which(tool):
            fail(f"{tool} is not installed")
    work = os.path.abspath(arguments.work)
    common = [os.path.abspath(path) for path in common]

    results = []
    if "rtl" in runs:
        sources = rtl_sources(arguments.rtl)
        results.append(simulate(f"RTL from {arguments.rtl}", common + sources, f"{work}/rtl_run"))
    if "netlist" in runs:
        netlist = os.path.abspath(arguments.netlist) if arguments.netlist else None
        sources = netlist_sources(os.path.abspath(arguments.database), netlist, flow_home, f"{work}/netlist_run")
        name = f"netlist {arguments.netlist or arguments.database}"
        results.append(simulate(name, common + sources, f"{work}/netlist_run"))

    if not all(results):
        fail(f"{results.count(False)} of {len(results)} runs")
    print(f"PASS: {len(results)} runs")


if __name__ == "__main__":
    main()
