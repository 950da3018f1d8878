#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESULTS = "build/flow/fxc/results/asap7/fxc/base"
SDC = ["constraints/fxc_func.sdc", "constraints/fxc_clocks.sdc", "constraints/fxc_ports.sdc"]
TIME_LIMIT = 1800    # seconds


def fail(message):
    print(f"FAIL clock insertion: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Clock insertion and skew of the routed fxc at SS.")
    parser.add_argument("--database", default=f"{RESULTS}/6_final.odb")
    parser.add_argument("--spef", default=f"{RESULTS}/6_final.spef")
    parser.add_argument("--sdc", nargs="+", default=SDC)
    parser.add_argument("--work", default="build/own-checks/clock_insertion")
    args = parser.parse_args()

    for path in [args.database, args.spef] + args.sdc:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    os.makedirs(args.work, exist_ok=True)
    environment = dict(os.environ,
                       FLOW_HOME=os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                       FXC_ROOT=ROOT,
                       FXC_CHECK_DATABASE=os.path.abspath(args.database),
                       FXC_CHECK_SPEF=os.path.abspath(args.spef),
                       FXC_CHECK_SDC=" ".join(os.path.abspath(path) for path in args.sdc))

    # The SDC names its files from the project's root, so the session runs there.
    log = os.path.join(args.work, "openroad.log")
    try:
        with open(log, "w") as output:
            result = subprocess.run(["openroad", "-no_init", "-exit", f"{ROOT}/scripts/clock_insertion.tcl"],
                                    cwd=ROOT, env=environment, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=TIME_LIMIT)
    except subprocess.TimeoutExpired:
        fail(f"no end within {TIME_LIMIT} s, see {log}")

    lines = open(log).read().splitlines()
    start = next((index for index, line in enumerate(lines) if line.startswith("Loaded drivers")), len(lines))
    print("\n".join(lines[start:]))
    verdicts = [line for line in lines if line.startswith(("PASS clock insertion", "FAIL clock insertion"))]
    if result.returncode != 0 or len(verdicts) != 1:
        for line in [line for line in lines if "ERROR" in line or line.startswith("Error")][:10]:
            print(line)
        fail(f"openroad ended with exit {result.returncode} and {len(verdicts)} verdicts, see {log}")
    sys.exit(0 if verdicts[0].startswith("PASS") else 1)


main()
