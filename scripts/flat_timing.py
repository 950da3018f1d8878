#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BLOCK = "build/flow/fxc/results/asap7/fxc/base"
TOP = "build/flow/fxc_pair/results/asap7/fxc_pair/base"
SDC = ["constraints/fxc_pair_{mode}.sdc", "constraints/fxc_pair_clocks.sdc", "constraints/fxc_pair_ports.sdc"]
BLOCK_SDC = ["constraints/fxc_clocks.sdc"]
COPIES = ("u_west", "u_east")
CHECKS = ("setup", "hold")
TIME_LIMIT = 3600    # seconds a session


def fail(message):
    print(f"FAIL flat timing: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Flat timing of fxc_pair with both copies' netlists and SPEF.")
    parser.add_argument("--block-netlist", default=f"{BLOCK}/6_final.v")
    parser.add_argument("--block-spef", default=f"{BLOCK}/6_final.spef")
    parser.add_argument("--top-netlist", default=f"{TOP}/6_final.v")
    parser.add_argument("--top-spef", default=f"{TOP}/6_final.spef")
    parser.add_argument("--mode", choices=["func", "shift"], default="func")
    parser.add_argument("--sdc", nargs="+", help="the mode's SDC files of the pair unless given")
    parser.add_argument("--block-sdc", nargs="+", default=BLOCK_SDC)
    parser.add_argument("--difference", type=float, default=30.0, help="core_clk arrival difference in ps")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--work", default="build/own-checks/flat_timing")
    args = parser.parse_args()
    if not args.sdc:
        args.sdc = [path.format(mode=args.mode) for path in SDC]

    inputs = [args.block_netlist, args.block_spef, args.top_netlist, args.top_spef] + args.sdc + args.block_sdc
    for path in inputs:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    flavours = set()
    for netlist in (args.block_netlist, args.top_netlist):
        flavours |= set(re.findall(r"\b\w+_ASAP7_75t_(L|SL|R)\b", open(netlist).read()))
    if not flavours:
        fail("the netlists use no ASAP7 cell")
    os.makedirs(args.work, exist_ok=True)

    # One session a corner, both run at once. Each times both signs of the difference.
    sessions = {}
    for corner in args.corners:
        environment = dict(os.environ,
                           FLOW_HOME=os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                           FXC_FLAT_CORNER=corner,
                           FXC_FLAT_DIFFERENCE=str(args.difference),
                           FXC_FLAT_FLAVOURS=" ".join(sorted(flavours)),
                           FXC_FLAT_BLOCK_NETLIST=os.path.abspath(args.block_netlist),
                           FXC_FLAT_BLOCK_SPEF=os.path.abspath(args.block_spef),
                           FXC_FLAT_TOP_NETLIST=os.path.abspath(args.top_netlist),
                           FXC_FLAT_TOP_SPEF=os.path.abspath(args.top_spef),
                           FXC_FLAT_SDC=" ".join(os.path.abspath(path) for path in args.sdc),
                           FXC_FLAT_BLOCK_SDC=" ".join(os.path.abspath(path) for path in args.block_sdc))
        log = os.path.join(os.path.abspath(args.work), f"{corner}.log")
        sessions[corner] = (log, subprocess.Popen(
            ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", f"{ROOT}/scripts/flat_timing.tcl"],
            cwd=ROOT, env=environment, stdout=open(log, "w"), stderr=subprocess.STDOUT))

    results = {}
    failures = []
    for corner, (log, process) in sessions.items():
        try:
            code = process.wait(timeout=TIME_LIMIT)
        except subprocess.TimeoutExpired:
            process.kill()
            failures.append(f"{corner}: no end within {TIME_LIMIT} s, see {log}")
            continue
        text = open(log).read()
        for early, check, worst, total in re.findall(
                rf"^RESULT {corner} (\S+) (setup|hold) worst (\S+) ps total (\S+) ps$", text, re.M):
            results[(corner, early, check)] = (float(worst), float(total))
        missing = re.search(r"^Loaded drivers without parasitics: (\d+)", text, re.M)
        partial = re.search(r"^Drivers whose parasitics stop at a copy's edge: (\d+)", text, re.M)
        if code != 0 or not missing:
            errors = [line for line in text.splitlines() if line.startswith("Error")]
            failures.append(f"{corner}: sta ended with exit {code} ({'; '.join(errors[:3])}), see {log}")
            continue
        if int(missing.group(1)):
            failures.append(f"{corner}: {missing.group(1)} loaded drivers have no parasitics, see {log}")
        print(f"{corner}: {partial.group(1) if partial else 'unknown'} drivers have parasitics that stop at a copy's edge")

    print(f"{'corner':6} {'early':7} {'setup_ps':>9} {'setup_tns_ps':>13} {'hold_ps':>9} {'hold_tns_ps':>12}")
    for corner in args.corners:
        for early in COPIES:
            row = [results.get((corner, early, check)) for check in CHECKS]
            cells = [f"{value[0]:9.1f} {value[1]:13.1f}" if value else f"{'-':>9} {'-':>13}" for value in row]
            print(f"{corner:6} {early:7} {cells[0]} {cells[1]}")
            for check, value in zip(CHECKS, row):
                if value is None:
                    failures.append(f"{corner} with {early} early: no {check} result")
                elif value[0] < 0:
                    failures.append(f"{corner} with {early} early: {check} slack {value[0]:.1f} ps")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        fail(f"{len(failures)} problems, logs in {args.work}")
    print(f"PASS flat timing: setup and hold met in {args.mode} mode at {' and '.join(args.corners)} with core_clk"
          f" {args.difference:g} ps apart in both directions")


main()
