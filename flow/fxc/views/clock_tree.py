#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SIDES = ("min", "max")
EDGES = ("rise", "fall")


class TreeError(Exception):
    pass


def read_tree(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise TreeError(f"cannot read {path}: {error}")
    tree = {}
    sinks = {}
    for line in lines:
        fields = line.split()
        if len(fields) != 5 or fields[1] not in SIDES or fields[2] not in EDGES:
            raise TreeError(f"unreadable line in {path}: {line}")
        port, side, edge = fields[:3]
        tree.setdefault(port, {})[(side, edge)] = float(fields[3])
        sinks[port] = int(fields[4])
    if not tree:
        raise TreeError(f"{path} lists no clock")
    for port, values in tree.items():
        missing = [f"{side} {edge}" for side in SIDES for edge in EDGES if (side, edge) not in values]
        if missing:
            raise TreeError(f"{path} has no {', '.join(missing)} arrival for {port}")
    return tree, sinks


# LIBERTY GROUPS
def group_end(text, start):
    depth = 0
    index = text.index("{", start)
    while index < len(text):
        character = text[index]
        if character == '"':
            index = text.index('"', index + 1)
        elif text.startswith("/*", index):
            index = text.index("*/", index) + 1
        elif character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise TreeError("Liberty group is not closed")


def child_groups(text, start, end, kind):
    found = []
    pattern = re.compile(r"\b" + kind + r"\s*\([^)]*\)\s*\{")
    position = text.index("{", start) + 1
    while True:
        match = pattern.search(text, position, end)
        if not match:
            return found
        close = group_end(text, match.start())
        found.append((match.start(), close))
        position = close


def tree_group(port, side, values):
    return (f'      timing() {{\n'
            f'        related_pin : "{port}";\n'
            f'        timing_sense : positive_unate;\n'
            f'        timing_type : {side}_clock_tree_path;\n'
            f'        cell_rise(scalar) {{\n'
            f'          values("{values[(side, "rise")]:.5f}");\n'
            f'        }}\n'
            f'        cell_fall(scalar) {{\n'
            f'          values("{values[(side, "fall")]:.5f}");\n'
            f'        }}\n'
            f'      }}\n')


def state_insertion(text, tree):
    if not re.search(r'\btime_unit\s*:\s*"?1ps"?\s*;', text):
        raise TreeError("the Liberty's time unit is not 1ps")
    cells = [match.start() for match in re.finditer(r'\bcell\s*\(\s*"?fxc"?\s*\)\s*\{', text)]
    if len(cells) != 1:
        raise TreeError(f"the Liberty has {len(cells)} cells named fxc")
    cell_start = cells[0]
    cell_end = group_end(text, cell_start)

    pins = {}
    for start, end in child_groups(text, cell_start, cell_end, "pin"):
        name = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)', text[start:end]).group(1)
        pins[name] = (start, end)
    clock_pins = {name for name, (start, end) in pins.items()
                  if re.search(r"\bclock\s*:\s*true\s*;", text[start:end])}
    for port in tree:
        if port not in pins:
            raise TreeError(f"{port} is not a pin of the Liberty")
        if port not in clock_pins:
            raise TreeError(f"{port} is not a clock pin of the Liberty")
    for port in sorted(clock_pins - set(tree)):
        raise TreeError(f"clock pin {port} has no clock tree arrivals")

    # The model's own clock tree groups are replaced, last pin first so that earlier offsets hold.
    written = {}
    for port in sorted(tree, key=lambda name: pins[name][0], reverse=True):
        start, end = pins[port]
        body = text[start:end]
        kept = []
        position = 0
        for timing_start, timing_end in child_groups(body, 0, len(body), "timing"):
            group = body[timing_start:timing_end]
            kind = re.search(r"\btiming_type\s*:\s*(\w+)\s*;", group)
            if not kind or kind.group(1) not in ("min_clock_tree_path", "max_clock_tree_path"):
                continue
            side = kind.group(1)[:3]
            for edge in EDGES:
                value = re.search(rf'cell_{edge}\s*\([^)]*\)\s*\{{\s*values\s*\(\s*"([-\d.eE+]+)"', group)
                if value:
                    written[(port, side, edge)] = float(value.group(1))
            kept.append(body[position:body.rindex("\n", 0, timing_start) + 1])
            position = body.index("\n", timing_end) + 1
        kept.append(body[position:])
        body = "".join(kept)
        closing = body.rindex("\n", 0, body.rindex("}")) + 1
        added = "".join(tree_group(port, side, tree[port]) for side in SIDES)
        text = text[:start] + body[:closing] + added + body[closing:] + text[end:]
    return text, written


def main():
    parser = argparse.ArgumentParser(
        description="Write the block's clock insertion onto the clock pins of its timing model.")
    parser.add_argument("--liberty", required=True, help="timing model, rewritten in place")
    parser.add_argument("--tree", required=True, help="clock tree arrivals of the Liberty session")
    arguments = parser.parse_args()
    try:
        tree, sinks = read_tree(arguments.tree)
        try:
            text = Path(arguments.liberty).read_text()
        except OSError as error:
            raise TreeError(f"cannot read {arguments.liberty}: {error}")
        text, written = state_insertion(text, tree)
    except (TreeError, ValueError) as error:
        print(f"FAIL: clock tree of {arguments.liberty}: {error}")
        return 1
    Path(arguments.liberty).write_text(text)
    for port in sorted(tree):
        for side in SIDES:
            for edge in EDGES:
                value = tree[port][(side, edge)]
                model = written.get((port, side, edge))
                before = f"model {model:.2f} ps" if model is not None else "not in the model"
                print(f"{arguments.liberty}: {port} {side}_clock_tree_path {edge} {value:.2f} ps "
                      f"({sinks[port]} clock pins; {before})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
