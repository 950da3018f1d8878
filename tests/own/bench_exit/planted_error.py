#!/usr/bin/env python3
import argparse
import json
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
MODELS = ["sim/fakeram_256x128.v", "sim/fakeregfile_64x64.v", "tests/unit/ICGx1_ASAP7_75t_L.sv"]
FLAGS = ["--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--x-assign", "unique",
         "--x-initial", "unique"]
BENCHES = [("fxc", "workload"), ("fxc_pair", "pair_workload")]
PLANTED = 100        # own result whose expected data gets one bit flipped
TIME_LIMIT = 600     # seconds for a build, a run or the row target


def fail(message):
    print(f"FAIL bench exit: {message}")
    sys.exit(1)


def run(command, log, cwd=ROOT):
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, cwd=cwd, stdout=output, stderr=subprocess.STDOUT, timeout=TIME_LIMIT)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} did not end within {TIME_LIMIT} s, see {log}")
    except OSError as error:
        fail(f"{command[0]} cannot run: {error}")
    return result.returncode, open(log).read()


def build(design, work, jobs):
    top = f"{design}_tb"
    files = json.load(open(f"{ROOT}/designs/{design}.json"))["files"]
    folder = f"{work}/{design}"
    command = ["verilator", *FLAGS, "-j", str(jobs), "--top-module", top, "--Mdir", folder, "-o", "bench",
               f"-I{ROOT}/tb", *MODELS, *files, f"tb/{top}.sv"]
    status, _ = run(command, f"{work}/{design}.build.log")
    if status != 0:
        fail(f"the {top} build ended with exit {status}, see {work}/{design}.build.log")
    return f"{folder}/bench"


# The expected file holds a count and then one line of tag_data for each own result.
def plant(test, work):
    source = f"{ROOT}/tests/cases/{test}"
    target = f"{work}/cases/{test}"
    shutil.rmtree(target, ignore_errors=True)
    shutil.copytree(source, target)
    path = f"{target}/expect.hex"
    lines = open(path).read().splitlines()
    body = [n for n, line in enumerate(lines) if line and not line.startswith("//")]
    index = body[1 + PLANTED]
    tag, data = lines[index].split("_")
    lines[index] = f"{tag}_{int(data, 16) ^ 1:016x}"
    open(path, "w").write("\n".join(lines) + "\n")
    return f"{work}/cases/"


def last_line(text):
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("-")]
    return lines[-1] if lines else ""


def check_bench(binary, test, planted, work):
    plusargs = ["+verilator+seed+1", f"+test={test}", "+period_ns=1"]
    status, text = run([binary, *plusargs], f"{work}/{test}.clean.log")
    if status != 0 or "BENCH PASS" not in text:
        fail(f"{test} does not pass as committed (exit {status}), see {work}/{test}.clean.log")
    print(f"PASS {test} as committed: exit 0, {last_line(text)}")

    for name, extra in (("planted", []), ("planted-stop", ["+max_errors=1"])):
        log = f"{work}/{test}.{name}.log"
        status, text = run([binary, *plusargs, f"+cases={planted}", *extra], log)
        if status == 0:
            fail(f"{test} with result {PLANTED} planted wrong ended with exit 0, see {log}")
        if "BENCH FAIL" not in text:
            fail(f"{test} with result {PLANTED} planted wrong printed no BENCH FAIL, see {log}")
        first = next(line for line in text.splitlines() if line.startswith("ERROR"))
        print(f"PASS {test} with result {PLANTED} planted wrong{' and +max_errors=1' if extra else ''}: "
              f"exit {status}\n     {first}")


def main():
    parser = argparse.ArgumentParser(description="Every bench must end a failing run with a non-zero exit status.")
    parser.add_argument("--work", default="build/bench_exit")
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)

    for design, test in BENCHES:
        binary = build(design, work, args.jobs)
        check_bench(binary, test, plant(test, work), work)

    # The row target plants its own errors and requires the bench's non-zero status itself.
    log = f"{work}/row.log"
    status, text = run(["make", "--no-print-directory", "row-bench-negative", f"ROW_BUILD={work}/row"], log)
    print("\n".join(line for line in text.splitlines() if line.startswith(("NEGATIVE", "ERROR", "FIGURE row"))))
    if status != 0:
        fail(f"make row-bench-negative ended with exit {status}, see {log}")
    print("PASS row bench: every planted error ends with a non-zero exit status")


main()
