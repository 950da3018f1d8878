#!/usr/bin/env python3
import argparse
import csv
import os
import re
import statistics
import subprocess
import sys
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESULTS = "build/flow/fxc/results/asap7/fxc/base"
SIGNOFF_RUN = "build/signoff/fxc-eco"
TIME_LIMIT = 3600    # seconds a session
ROLES = {"SS": "slow", "TT": "typical", "FF": "fast"}

# Check, mode and corner of each comparison, and the flow-side slack below which an endpoint counts
# as near its limit (ps).
CHECKS = [("setup", "func", "SS", 100.0), ("hold", "func", "FF", 20.0), ("hold", "shift", "FF", 20.0)]


def fail(message):
    print(f"FAIL extraction gap: {message}")
    sys.exit(1)


def signoff_liberty(run, mode, corner):
    script = os.path.join(run, "timing", mode, corner, "sta.tcl")
    if not os.path.isfile(script):
        fail(f"{script} is missing, so the Liberty files that sign-off loads are unknown")
    found = re.search(r"^set ::so::libs \[list (.*)\]$", open(script).read(), re.M)
    if not found:
        fail(f"{script} names no Liberty files")
    files = re.findall(r'"([^"]+)"', found.group(1))
    if not files:
        fail(f"{script} names no Liberty files")
    return files


def mode_sdc(mode):
    modes = {entry["name"]: entry["sdc"] for entry in tomllib.load(open(f"{ROOT}/signoff/fxc.toml", "rb"))["mode"]}
    if mode not in modes:
        fail(f"signoff/fxc.toml has no mode {mode}")
    return [os.path.join(ROOT, path) for path in modes[mode]]


def run_session(name, database, parasitics, check, mode, corner, run, work):
    output = os.path.join(work, f"{name}.tsv")
    log = os.path.join(work, f"{name}.log")
    if os.path.exists(output):
        os.remove(output)
    environment = dict(os.environ,
                       FLOW_HOME=os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                       FXC_ROOT=ROOT,
                       FXC_GAP_DATABASE=os.path.abspath(database),
                       FXC_GAP_PARASITICS=parasitics if parasitics == "global_route" else os.path.abspath(parasitics),
                       FXC_GAP_LIBERTY=" ".join(signoff_liberty(run, mode, corner)),
                       FXC_GAP_SDC=" ".join(mode_sdc(mode)),
                       FXC_GAP_MODE=mode,
                       FXC_GAP_CORNER=corner,
                       FXC_GAP_ROLE=ROLES[corner],
                       FXC_GAP_CHECK=check,
                       FXC_GAP_OUTPUT=output)
    started = time.time()
    with open(log, "w") as stream:
        process = subprocess.Popen(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
                                    f"{ROOT}/scripts/extraction_gap.tcl"],
                                   cwd=work, env=environment, stdout=stream, stderr=subprocess.STDOUT)
        try:
            code = process.wait(timeout=TIME_LIMIT)
        except subprocess.TimeoutExpired:
            process.kill()
            return name, f"no end within {TIME_LIMIT} s, see {log}", None
    text = open(log).read()
    if code != 0 or not os.path.isfile(output) or "Endpoints:" not in text:
        errors = [line for line in text.splitlines() if re.match(r"(Error|\[ERROR)", line)]
        return name, f"openroad ended with exit {code} ({'; '.join(errors[:3]) or 'no error line'}), see {log}", None
    slacks = {}
    for role, pin, slack, _ in csv.reader(open(output), delimiter="\t"):
        key = (role, pin)
        slacks[key] = min(float(slack), slacks.get(key, float("inf")))
    print(f"{name}: {len(slacks)} endpoints in {time.time() - started:.0f} s", flush=True)
    return name, None, slacks


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * (len(ordered) - 1)))]


def statistics_row(label, subset, gaps):
    if not gaps:
        return f"{label:44} {0:9d} {'-':>8} {'-':>8} {'-':>8} {'-':>8}"
    return (f"{label:44} {len(gaps):9d} {min(gaps):8.2f} {percentile(gaps, 0.01):8.2f} {statistics.fmean(gaps):8.2f}"
            f" {max(gaps):8.2f}  {subset}")


def compare(label, flow, signoff, near, port_margin, writer):
    common = sorted(set(flow) & set(signoff))
    if not common:
        fail(f"{label}: no endpoint in both sets")
    unmatched = len(set(flow) ^ set(signoff))
    if unmatched and label.startswith("routed"):
        fail(f"{label}: the two extractions of one database time different endpoints ({unmatched} apart)")
    if unmatched:
        print(f"{label}: {len(set(flow) - set(signoff))} endpoints only on the flow's side,"
              f" {len(set(signoff) - set(flow))} only on sign-off's")
    gap = {key: signoff[key] - flow[key] for key in common}
    for key in common:
        writer.writerow([label, key[0], key[1], f"{flow[key]:.4f}", f"{signoff[key]:.4f}", f"{gap[key]:.4f}"])
    worst = min(common, key=gap.get)
    lines = [statistics_row(label, f"worst at {worst[1]}, flow {flow[worst]:.2f} ps, sign-off {signoff[worst]:.2f} ps",
                            list(gap.values()))]

    # Near the limit as the flow's repair saw it. Port hold checks get the flow's port hold margin on
    # top of the repair margin.
    for kind, ports in (("registers", False), ("ports", True)):
        keys = [key for key in common if ("/" not in key[1]) == ports]
        keys = [key for key in keys if flow[key] - (port_margin if ports and "hold" in key[0] else 0) < near]
        lines.append(statistics_row(f"  near the limit, {kind}", "", [gap[key] for key in keys]))

    # Margin needed if the repair had left every endpoint at least this far from its limit and
    # routing had then moved each by its own gap.
    if label.startswith("global_route"):
        for kind, ports in (("registers", False), ("ports", True)):
            keys = [key for key in common if ("/" not in key[1]) == ports]
            if not keys:
                continue
            offset = port_margin if ports and "hold" in label else 0
            for margin in range(0, 61):
                result = min(max(flow[key], margin + offset) + gap[key] for key in keys)
                if result >= 0:
                    lines.append(f"  {kind}: a repair margin of {margin} ps leaves {result:.2f} ps at sign-off")
                    break
            else:
                lines.append(f"  {kind}: no repair margin up to 60 ps clears sign-off")
    return lines


# One database on sign-off's extraction, in both modes, as a check of a result such as an ECO's.
def time_only(args, spef, work):
    sessions = [(f"time_{check}_{mode}_{corner}", args.time, spef[corner], check, mode, corner)
                for check, corners in (("setup", ("SS", "TT")), ("hold", ("FF", "TT")))
                for mode in ("func", "shift") for corner in corners]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda session: run_session(*session, args.signoff_run, work), sessions))
    failures = [f"{name}: {error}" for name, error, _ in results if error]
    print(f"{'check':24} {'endpoints':>9} {'worst':>8} {'failing':>8}  worst endpoint")
    for name, error, slacks in results:
        if error:
            continue
        key = min(slacks, key=slacks.get)
        failing = sum(1 for value in slacks.values() if value < 0)
        print(f"{name[5:]:24} {len(slacks):9d} {slacks[key]:8.2f} {failing:8d}  {key[1]}")
        if failing:
            failures.append(f"{name[5:]}: {failing} endpoints fail, the worst {key[1]} at {slacks[key]:.2f} ps")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        fail(f"{len(failures)} problems with {args.time}, logs in {args.work}")
    print(f"PASS: {args.time} meets setup and hold in both modes on {args.signoff_run}'s extraction")


def main():
    parser = argparse.ArgumentParser(description="Per-endpoint slack of sign-off's extraction against the flow's.")
    parser.add_argument("--routed", default=f"{RESULTS}/6_final.odb")
    parser.add_argument("--flow-spef", default=f"{RESULTS}/6_final.spef")
    parser.add_argument("--global-route", default=f"{RESULTS}/5_1_grt.odb")
    parser.add_argument("--signoff-run", default=SIGNOFF_RUN)
    parser.add_argument("--work", default="build/eco-dev/gap")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--time", metavar="DATABASE",
                        help="only time this database on sign-off's SPEF, setup at SS and TT, hold at FF and TT")
    parser.add_argument("--port-hold-margin", type=float, default=10.0,
                        help="the flow's extra hold margin on port paths (FXC_PORT_HOLD_MARGIN), ps")
    args = parser.parse_args()

    inputs = [args.time] if args.time else [args.routed, args.flow_spef, args.global_route]
    spef = {corner: os.path.join(args.signoff_run, "parasitics", f"{corner}.spef") for corner in ROLES}
    for path in inputs + list(spef.values()):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    if args.time:
        time_only(args, spef, work)
        return

    # SESSIONS
    sessions = []
    for check, mode, corner, _ in CHECKS:
        stem = f"{check}_{mode}_{corner}"
        sessions.append((f"flow_{stem}", args.routed, args.flow_spef, check, mode, corner))
        sessions.append((f"signoff_{stem}", args.routed, spef[corner], check, mode, corner))
        sessions.append((f"global_route_{stem}", args.global_route, "global_route", check, mode, corner))
    started = time.time()
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda session: run_session(*session, args.signoff_run, work), sessions))
    failures = [f"{name}: {error}" for name, error, _ in results if error]
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        fail(f"{len(failures)} of {len(sessions)} sessions failed, logs in {args.work}")
    slacks = {name: values for name, _, values in results}

    # GAPS
    lines = []
    with open(os.path.join(work, "gap.tsv"), "w", newline="") as stream:
        writer = csv.writer(stream, delimiter="\t")
        writer.writerow(["comparison", "role", "pin", "flow_ps", "signoff_ps", "gap_ps"])
        for check, mode, corner, near in CHECKS:
            stem = f"{check}_{mode}_{corner}"
            for source in ("routed", "global_route"):
                flow = slacks[f"{'flow' if source == 'routed' else 'global_route'}_{stem}"]
                lines += compare(f"{source} {stem}", flow, slacks[f"signoff_{stem}"], near, args.port_hold_margin,
                                 writer)

    print(f"{'comparison':44} {'endpoints':>9} {'worst':>8} {'1%':>8} {'mean':>8} {'best':>8}")
    print("\n".join(lines))
    print("Gaps in ps, sign-off's routed slack minus the flow's. Near the limit: flow slack under 100 ps (setup) or"
          f" 20 ps (hold). {len(sessions)} sessions in {time.time() - started:.0f} s, per-endpoint figures in"
          f" {args.work}/gap.tsv")


main()
