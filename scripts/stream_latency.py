#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LATENCY = 3          # cycles through one copy
COPIES = ("u_west", "u_east")
BENCH = "scripts/stream_latency_tb.sv"
MODELS = ["sim/fakeram_256x128.v", "sim/fakeregfile_64x64.v", "tests/unit/ICGx1_ASAP7_75t_L.sv"]
TIME_LIMIT = 1200    # seconds for each of build and run


def fail(message):
    print(f"FAIL stream latency: {message}")
    sys.exit(1)


def run(command, log, cwd):
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, cwd=cwd, stdout=output, stderr=subprocess.STDOUT, timeout=TIME_LIMIT)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} did not end within {TIME_LIMIT} s, see {log}")
    except OSError as error:
        fail(f"{command[0]} cannot run: {error}")
    if result.returncode != 0:
        fail(f"{command[0]} ended with exit {result.returncode}, see {log}")
    return open(log).read()


def main():
    parser = argparse.ArgumentParser(description="Stream latency through each copy of fxc_pair, from the RTL.")
    parser.add_argument("--rtl", default="rtl", help="folder that holds the RTL files of designs/fxc_pair.json")
    parser.add_argument("--work", default="build/own-checks/stream_latency")
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()

    sources = []
    for path in json.load(open(f"{ROOT}/designs/fxc_pair.json"))["files"]:
        source = os.path.abspath(os.path.join(args.rtl, os.path.basename(path)))
        if not os.path.isfile(source):
            fail(f"{source} is missing")
        sources.append(source)
    sources = [f"{ROOT}/{path}" for path in MODELS] + sources + [f"{ROOT}/{BENCH}"]
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)

    run(["verilator", "--binary", "--timing", "-j", str(args.jobs), "--timescale", "1ns/1ps", "-Wno-fatal",
         "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
         "--top-module", "stream_latency_tb", "--Mdir", f"{work}/obj", "-o", "bench", "--x-initial", "unique",
         f"-I{os.path.abspath(args.rtl)}"] + sources, f"{work}/verilator.log", work)
    output = run([f"{work}/obj/bench", "+verilator+seed+7", "+verilator+rand+reset+2"], f"{work}/bench.log", work)

    errors = [line for line in output.splitlines() if line.startswith("ERROR")]
    for line in errors[:10]:
        print(line)
    latencies = {name: (int(low), int(high)) for name, low, high in re.findall(r"^LATENCY\s+(\S+) (-?\d+) (-?\d+)$",
                                                                                output, re.M)}
    summary = re.search(r"^BEATS (\d+) ERRORS (\d+)$", output, re.M)
    if not summary or set(latencies) != set(COPIES) | {"pair"}:
        fail(f"the bench printed no complete result, see {work}/bench.log")

    failures = []
    if errors or int(summary.group(2)):
        failures.append(f"{len(errors)} beats were lost, changed or unknown")
    for name in COPIES + ("pair",):
        low, high = latencies[name]
        expected = LATENCY * (len(COPIES) if name == "pair" else 1)
        print(f"{name:7} {low} to {high} cycles over {summary.group(1)} beats, expected {expected}")
        if low != expected or high != expected:
            failures.append(f"{name} takes {low} to {high} cycles, expected exactly {expected}")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        fail("latency differs from the specification's")
    print(f"PASS stream latency: {LATENCY} cycles in each copy, {LATENCY * len(COPIES)} across the pair")


main()
