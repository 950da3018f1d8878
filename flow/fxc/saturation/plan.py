#!/usr/bin/env python3
"""Functional ECO plan: the logic of the patched netlist that the base netlist lacks."""
import argparse
import glob
import json
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fake)")

# Structural keys are small integers shared by both netlists.
KEYS = {}


def intern(item):
    return KEYS.setdefault(item, len(KEYS))


# LIBRARY PINS
def read_lef_pins(paths):
    pins = defaultdict(dict)
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                pins[macro][pin] = words[1].rstrip(";").lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return pins


def bus_width(pins, master, port):
    bits = [int(m.group(1)) for pin in pins[master]
            for m in [re.fullmatch(re.escape(port) + r"\[(\d+)\]", pin)] if m]
    return max(bits) + 1 if bits else 0


# NETLIST
TOKEN = re.compile(r"\\(\S+)\s|(\d+)'([bh])([0-9a-fA-F]+)|([A-Za-z_][\w$]*)(\[\d+\])?")


def expand(text, widths):
    """Bits of a connection, most significant first."""
    text = text.strip()
    if text.startswith("{"):
        text = text[1:-1]
    bits = []
    for match in TOKEN.finditer(text + " "):
        escaped, size, base, digits, name, index = match.groups()
        if escaped:
            bits.append(escaped)
        elif size:
            value = int(digits, 16 if base == "h" else 2)
            bits += [f"const{(value >> i) & 1}" for i in reversed(range(int(size)))]
        elif index:
            bits.append(name + index)
        elif name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            bits += [f"{name}[{i}]" for i in range(high, low + step, step)]
        else:
            bits.append(name)
    return bits


def read_netlist(path, pins):
    text = open(path).read()
    widths = {}
    for high, low, name in re.findall(r"^\s*(?:wire|input|output)\s+\[(\d+):(\d+)\]\s+(\S+);", text, re.M):
        widths[name] = (int(high), int(low))
    ports = {}
    for direction, rng, name in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+);", text, re.M):
        for bit in expand(name, widths):
            ports[bit] = direction
    cells = {}
    for master, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s+\((.*?)\);", text, re.M | re.S):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\((.*?)\)(?=\s*,\s*\.|\s*$)", body, re.S):
            width = bus_width(pins, master, pin)
            bits = expand(net, widths)
            if width:
                for i, bit in enumerate(reversed(bits)):
                    connections[f"{pin}[{i}]"] = bit
            else:
                connections[pin] = bits[0]
        cells[name] = (master, connections)
    return ports, cells


class Netlist:
    def __init__(self, path, pins):
        self.ports, self.cells = read_netlist(path, pins)
        self.pins = pins
        self.driver = {}
        self.loads = defaultdict(list)
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = ("port", name)
        for name, (master, connections) in self.cells.items():
            for pin, net in connections.items():
                base = pin.split("[")[0] if pin not in pins[master] else pin
                direction = pins[master].get(pin, pins[master].get(base))
                if direction is None:
                    sys.exit(f"unknown pin {master}/{pin}")
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.memo = {}

    def sequential(self, name):
        return bool(SEQUENTIAL.match(self.cells[name][0]))

    def inputs(self, name):
        master, connections = self.cells[name]
        return [(pin, net) for pin, net in sorted(connections.items())
                if self.pins[master].get(pin, "input") != "output"]

    # Structural key of a net, bottom-up; registers, macros, clock gates and ports are named leaves.
    def key(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            if top.startswith("const"):
                self.memo[top] = intern(("const", top))
                stack.pop()
                continue
            driver = self.driver.get(top)
            if driver is None:
                self.memo[top] = intern(("undriven", top))
                stack.pop()
                continue
            cell, pin = driver
            if cell == "port" or self.sequential(cell):
                self.memo[top] = intern(("leaf", cell, pin))
                stack.pop()
                continue
            missing = [n for _, n in self.inputs(cell) if n not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            master = self.cells[cell][0]
            self.memo[top] = intern(("gate", master, pin,
                                          tuple((p, self.memo[n]) for p, n in self.inputs(cell))))
            stack.pop()
        return self.memo[net]


def db_name(name):
    """Escaped names keep their brackets escaped in the database."""
    return name.replace("[", "\\[").replace("]", "\\]")


def gate_name(name):
    return "sat_" + re.sub(r"\W+", "_", name).strip("_")


def write_tcl(path, plan, added, masters, pins):
    net_names = {}

    def net_of(net):
        return net_names.setdefault(net, f"sat_net_{len(net_names)}")

    def cell_of(name):
        return db_name(name) if name in added else gate_name(name)

    with open(path, "w") as out:
        out.write("# Written by flow/fxc/saturation/plan.py\n")
        out.write("set sat_cells {\n")
        for name, cell in plan["cells"].items():
            master = masters.get(cell["master"], cell["master"])
            out.write(f"  {{{{{cell_of(name)}}} {master} {int(name in added)}}}\n")
        out.write("}\nset sat_pins {\n")
        for name, cell in plan["cells"].items():
            for pin, net in cell["pins"].items():
                reference = plan["references"].get(net)
                if pins[cell["master"]][pin] == "output":
                    if reference is None:
                        continue
                    kind, value = "new", net_of(net)
                elif reference is None:
                    sys.exit(f"input {name}/{pin} has no source")
                elif "new" in reference:
                    kind, value = "new", net_of(net)
                elif "driver" in reference:
                    kind, value = "driver", f"{{{db_name(reference['driver'][0])}}} {reference['driver'][1]}"
                elif "port" in reference:
                    kind, value = "port", reference["port"]
                else:
                    kind, value = "const", reference["const"]
                out.write(f"  {{{{{cell_of(name)}}} {pin} {kind} {{{value}}}}}\n")
        out.write("}\nset sat_changed {\n")
        for item in plan["changed_pins"]:
            out.write(f"  {{{{{db_name(item['cell'])}}} {item['pin']} {net_of(item['net'])}}}\n")
        out.write("}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="netlist of the frozen design")
    parser.add_argument("--patched", required=True, help="netlist of the patched RTL")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--instances", required=True, help="instance names of the routed database")
    parser.add_argument("--tcl", required=True, help="the plan as Tcl lists")
    parser.add_argument("--changed", nargs="*", default=[], help="registers whose next state changes (* is the wildcard)")
    args = parser.parse_args()

    database = set(line.split()[0] for line in open(args.instances) if line.strip())
    pins = read_lef_pins([p for pattern in args.lef for p in glob.glob(pattern)])
    base = Netlist(args.base, pins)
    patched = Netlist(args.patched, pins)

    # Equal logic over leaves of the same names has equal keys in both netlists.
    base_nets = {}
    for net in base.driver:
        base_nets.setdefault(base.key(net), net)

    # REGISTERS
    # Synthesis maps the whole design afresh, so unchanged logic seldom keeps its structure. The
    # registers whose next state the patch changes are named; equivalence of the result with the
    # patched netlist shows that the list is complete.
    added = sorted(name for name in patched.cells if patched.sequential(name) and name not in base.cells)
    removed = sorted(name for name in base.cells if base.sequential(name) and name not in patched.cells)
    changed = []
    for pattern in args.changed:
        expression = re.compile(re.escape(pattern).replace(r"\*", ".*"))
        matches = [name for name in patched.cells if expression.fullmatch(name) and name not in added]
        if not matches:
            sys.exit(f"no register of the base matches {pattern}")
        changed += [(name, "D") for name in sorted(matches)]

    # CONES
    # A net whose logic the base has is taken from the base's driver; anything else is new.
    new_cells = {}
    new_nets = set()
    reference = {}
    queue = [net for name in added for _, net in patched.inputs(name)]
    queue += [patched.cells[name][1][pin] for name, pin in changed]
    while queue:
        net = queue.pop()
        if net in reference:
            continue
        key = patched.key(net)
        if net.startswith("const"):
            reference[net] = {"const": int(net[-1])}
            continue
        driver = patched.driver.get(net)
        if driver and driver[0] != "port" and driver[0] in added:
            reference[net] = {"new": net}
            new_nets.add(net)
            continue
        if key in base_nets:
            cell, pin = base.driver[base_nets[key]]
            if cell == "port":
                reference[net] = {"port": pin}
                continue
            if db_name(cell) in database:
                reference[net] = {"driver": [cell, pin]}
                continue
        if driver is None or driver[0] == "port" or patched.sequential(driver[0]):
            sys.exit(f"net {net} has no counterpart in the base and no new driver")
        reference[net] = {"new": net}
        new_nets.add(net)
        new_cells[driver[0]] = patched.cells[driver[0]]
        queue += [n for _, n in patched.inputs(driver[0])]

    for name in added:
        new_cells[name] = patched.cells[name]

    plan = {
        "added_registers": added,
        "changed_pins": [{"cell": c, "pin": p, "net": patched.cells[c][1][p]} for c, p in changed],
        "removed_registers": removed,
        "cells": {name: {"master": master, "pins": conn} for name, (master, conn) in sorted(new_cells.items())},
        "references": reference,
    }
    json.dump(plan, open(args.plan, "w"), indent=1)
    # New registers are scan flops from the start, as the flow's scan insertion makes them.
    scan = {m: re.sub(r"^DFF([HL])QN", r"SDF\1", m) for m in pins if m.startswith("DFFHQNx") or m.startswith("DFFLQNx")}
    write_tcl(args.tcl, plan, set(added), scan, pins)
    gates = len(new_cells) - len(added)
    print(f"plan: {len(added)} new registers, {len(changed)} changed register pins, "
          f"{len(removed)} registers gone, {gates} new gates, {len(new_nets)} new nets")
    for name, pin in changed:
        print(f"  changed {name}/{pin}")
    for name in removed:
        print(f"  gone {name}")
    masters = defaultdict(int)
    for master, _ in new_cells.values():
        masters[master] += 1
    for master, count in sorted(masters.items(), key=lambda item: -item[1]):
        print(f"  {count:5d} {master}")


if __name__ == "__main__":
    main()
