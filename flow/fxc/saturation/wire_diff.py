#!/usr/bin/env python3
"""Sorts the nets of two DEFs of one block by how their routing differs.

Each net's routing is read as shapes: wire runs merged into maximal intervals
per layer and track, vias by name and place, and patches (RECT) by layer and
box. A net is 'same' when all three agree, 'patches' when only its patches
differ, and 'moved' when its runs or vias differ. Nets of only one DEF are
counted apart. With --list FILE the names of each class are written to FILE.

    wire_diff.py START.def FINAL.def [--list FILE] [--touched FILE]

--touched names nets that the ECO changed on purpose; they are counted apart.
Fails on a DEF without a NETS section or with a routing token it cannot read.
"""
import argparse
import re
import sys
from collections import defaultdict

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")


def via_layers(text):
    """Via name -> (bottom, top) layer, from the DEF's VIAS section and the
    kit's via names (VIAnm joins Mn and Mm)."""
    layers = {}
    section = re.search(r"\nVIAS \d+ ;(.*?)\nEND VIAS", text, re.S)
    if section:
        for block in section.group(1).split(";"):
            name = re.search(r"-\s+(\S+)", block)
            found = re.findall(r"\+ LAYERS (\S+) \S+ (\S+)", block)
            if name and found:
                layers[name.group(1)] = found[0]
    return layers


def layers_of(via, table):
    if via in table:
        return table[via]
    match = re.match(r"VIA(\d)(\d)", via)
    if match:
        return f"M{match.group(1)}", f"M{match.group(2)}"
    raise SystemExit(f"via {via}: layers unknown")


def tokens(body):
    return re.findall(r"\([^)]*\)|[^\s()]+", body)


def parse_route(body, table, net):
    """Returns (runs, vias, rects) of one net's ROUTED/NEW statements."""
    runs, vias, rects = set(), set(), set()
    for statement in re.split(r"\b(?:ROUTED|NEW)\b", body)[1:]:
        items = tokens(statement)
        if not items:
            continue
        layer, last, index = items[0], None, 1
        while index < len(items):
            item = items[index]
            index += 1
            if item.startswith("("):
                match = POINT.fullmatch(item)
                if not match:
                    raise SystemExit(f"net {net}: point {item} not read")
                x = last[0] if match.group(1) == "*" else int(match.group(1))
                y = last[1] if match.group(2) == "*" else int(match.group(2))
                if last is not None and (x, y) != last:
                    runs.add((layer, last, (x, y)))
                last = (x, y)
            elif item == "RECT":
                box = items[index].strip("() ").split()
                index += 1
                rects.add((layer, last, tuple(int(v) for v in box)))
            elif item in ("MASK", "STYLE"):
                index += 1
            elif item in ("TAPER", "+", "SHAPE", "FIXED", "COVER", "NOSHIELD", ";"):
                if item == "SHAPE":
                    index += 1
            elif item == "VIRTUAL":
                match = POINT.fullmatch(items[index])
                index += 1
                last = (int(match.group(1)), int(match.group(2)))
            elif item == "TAPERRULE":
                index += 1
            elif re.fullmatch(r"[A-Za-z_][\w\[\]]*", item):
                bottom, top = layers_of(item, table)
                vias.add((item, last))
                layer = top if layer == bottom else bottom
            else:
                raise SystemExit(f"net {net}: token {item} not read")
    return merge(runs), vias, rects


def merge(runs):
    """Merges collinear runs on one layer and track into maximal intervals."""
    tracks = defaultdict(list)
    points = set()
    for layer, (x1, y1), (x2, y2) in runs:
        if x1 == x2:
            tracks[(layer, "v", x1)].append(tuple(sorted((y1, y2))))
        elif y1 == y2:
            tracks[(layer, "h", y1)].append(tuple(sorted((x1, x2))))
        else:
            points.add((layer, (x1, y1), (x2, y2)))
    result = set(points)
    for key, spans in tracks.items():
        spans.sort()
        low, high = spans[0]
        for a, b in spans[1:]:
            if a <= high:
                high = max(high, b)
            else:
                result.add((key, low, high))
                low, high = a, b
        result.add((key, low, high))
    return frozenset(result)


def nets(path):
    text = open(path).read()
    start, end = text.find("\nNETS "), text.find("\nEND NETS")
    if start < 0 or end < 0:
        raise SystemExit(f"{path}: no NETS section")
    table = via_layers(text)
    result = {}
    for block in text[start:end].split(";\n"):
        match = re.search(r"^\s*-\s+(\S+)", block, re.M)
        if not match:
            continue
        name = match.group(1)
        at = block.find("+ ROUTED")
        result[name] = parse_route(block[at:], table, name) if at >= 0 else (frozenset(), set(), set())
    if not result:
        raise SystemExit(f"{path}: no nets read")
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--list")
    parser.add_argument("--touched")
    args = parser.parse_args()
    touched = set(open(args.touched).read().split()) if args.touched else set()
    before, after = nets(args.start), nets(args.final)
    classes = defaultdict(list)
    for name, shapes in after.items():
        if name not in before:
            classes["new"].append(name)
            continue
        old = before[name]
        if shapes == old:
            kind = "same"
        elif shapes[0] == old[0] and shapes[1] == old[1]:
            kind = "patches"
        else:
            kind = "moved"
        classes[("touched-" if name in touched else "") + kind].append(name)
    classes["gone"] = [name for name in before if name not in after]
    for kind in sorted(classes):
        print(f"{kind}\t{len(classes[kind])}")
    if args.list:
        with open(args.list, "w") as out:
            for kind in sorted(classes):
                for name in classes[kind]:
                    out.write(f"{kind}\t{name}\n")


if __name__ == "__main__":
    sys.exit(main())
