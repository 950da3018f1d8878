#!/usr/bin/env python3
import argparse
import re
import sys

# Seam of two copies in a row: pin on the west copy's east edge, its partner on the east copy's west
# edge, bus width (0 for a single bit), layer and the direction of the west copy's pin.
SEAM = [
    ("stream_out_valid", "stream_in_valid", 0, "M4", "OUTPUT"),
    ("stream_out_head", "stream_in_head", 16, "M4", "OUTPUT"),
    ("stream_out_data", "stream_in_data", 128, "M4", "OUTPUT"),
    ("chain_out_valid", "chain_in_valid", 0, "M6", "OUTPUT"),
    ("chain_out_tag", "chain_in_tag", 16, "M6", "OUTPUT"),
    ("chain_out_data", "chain_in_data", 64, "M6", "OUTPUT"),
    ("chain_out_ready", "chain_in_ready", 0, "M6", "INPUT"),
]
OPPOSITE = {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}
PIN_ORDER_HEADER = ["edge", "port", "dir", "layer", "x_um", "y_um"]
EDGE_ORDER = ["W", "N", "E", "S"]
SHOWN = 40


def fail(message):
    print(f"FAIL abutment: {message}")
    sys.exit(1)


class Macro:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.origin = (0, 0)
        self.pins = {}

    def signal_pins(self):
        return {name: pin for name, pin in self.pins.items() if pin["use"] not in ("POWER", "GROUND")}


def read_lef(path):
    try:
        with open(path) as lef:
            text = lef.read()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    tokens = re.sub(r"#[^\n]*", "", text).split()
    scale = 1000
    macros = {}
    macro = pin = None
    in_obs = False
    layer = None
    index = 0

    def statement(start):
        end = start
        while end < len(tokens) and tokens[end] != ";":
            end += 1
        return tokens[start:end], end + 1

    while index < len(tokens):
        word = tokens[index]
        if word == "DATABASE" and macro is None:
            words, index = statement(index + 1)
            if len(words) == 2 and words[0] == "MICRONS":
                scale = int(words[1])
            continue
        if word == "MACRO":
            macro = Macro(tokens[index + 1])
            macros[macro.name] = macro
            index += 2
            continue
        if macro is None:
            index += 1
            continue
        if word == "END":
            following = tokens[index + 1] if index + 1 < len(tokens) else ""
            if pin is not None and following == pin["name"]:
                pin = None
                index += 2
            elif pin is None and not in_obs and following == macro.name:
                macro = None
                index += 2
            else:
                in_obs = False
                layer = None
                index += 1
            continue
        if word == "SIZE" and pin is None:
            words, index = statement(index + 1)
            if len(words) != 3 or words[1] != "BY":
                fail(f"{path}: SIZE of {macro.name} is not 'SIZE W BY H'")
            macro.size = tuple(round(float(value) * scale) for value in (words[0], words[2]))
            continue
        if word == "ORIGIN" and pin is None:
            words, index = statement(index + 1)
            macro.origin = tuple(round(float(value) * scale) for value in words)
            continue
        if word == "PIN":
            pin = {"name": tokens[index + 1], "direction": "INPUT", "use": "SIGNAL", "shapes": []}
            macro.pins[pin["name"]] = pin
            index += 2
            continue
        if word == "OBS":
            in_obs = True
            index += 1
            continue
        if word in ("DIRECTION", "USE") and pin is not None:
            words, index = statement(index + 1)
            pin[word.lower()] = words[0] if words else ""
            continue
        if word == "LAYER":
            words, index = statement(index + 1)
            layer = words[0] if words else None
            continue
        if word in ("RECT", "POLYGON"):
            words, index = statement(index + 1)
            if words[:1] == ["MASK"]:
                words = words[2:]
            if pin is not None and not in_obs:
                try:
                    values = [round(float(value) * scale) for value in words]
                except ValueError:
                    fail(f"{path}: {word} of pin {pin['name']} is not numeric: {' '.join(words)}")
                if len(values) < 4 or len(values) % 2 or layer is None:
                    fail(f"{path}: {word} of pin {pin['name']} is malformed")
                xs, ys = values[0::2], values[1::2]
                pin["shapes"].append((layer, min(xs), min(ys), max(xs), max(ys)))
            continue
        index += 1
    return macros, scale


def load(path, wanted):
    macros, scale = read_lef(path)
    if not macros:
        fail(f"{path} holds no MACRO")
    if wanted is None:
        if len(macros) != 1:
            fail(f"{path} holds {len(macros)} macros ({', '.join(sorted(macros))}); name one with --macro")
        wanted = next(iter(macros))
    macro = macros.get(wanted)
    if macro is None:
        fail(f"{path} has no macro {wanted}")
    if macro.size is None:
        fail(f"{path}: {wanted} has no SIZE")
    # Pin shapes are read as drawn from the lower-left corner, which an ORIGIN would shift.
    if any(macro.origin):
        fail(f"{path}: {wanted} has ORIGIN {macro.origin}, which this check does not handle")
    if not macro.signal_pins():
        fail(f"{path}: {wanted} has no signal pins")
    unshaped = [name for name, pin in macro.pins.items() if not pin["shapes"]]
    if unshaped:
        fail(f"{path}: {len(unshaped)} pins have no shape, for example {unshaped[0]}")
    return macro, scale


def bits(name, width):
    return [name] if width == 0 else [f"{name}[{bit}]" for bit in range(width)]


def edge_of(shape, size):
    # Same precedence as the pin-order writer: west, north, east, south.
    _, x0, y0, x1, y1 = shape
    if x0 <= 0:
        return "W"
    if y1 >= size[1]:
        return "N"
    if x1 >= size[0]:
        return "E"
    if y0 <= 0:
        return "S"
    return None


def check_seam(west, east, scale, problems):
    def um(value):
        return f"{value / scale:.3f}"

    width = west.size[0]
    if west.size[1] != east.size[1]:
        problems.append(f"the copies are {um(west.size[1])} and {um(east.size[1])} um high, so their rows do not line up")

    # East copy placed at the west copy's width, as the row abuts them
    def seam_shapes(pin, side):
        if side == "east":
            return [shape for shape in pin["shapes"] if shape[3] >= width]
        return [(layer, x0 + width, y0, x1 + width, y1) for layer, x0, y0, x1, y1 in pin["shapes"] if x0 <= 0]

    paired = {"west": set(), "east": set()}
    layers = {}
    for outward, inward, count, layer, direction in SEAM:
        for west_name, east_name in zip(bits(outward, count), bits(inward, count)):
            before = len(problems)
            paired["west"].add(west_name)
            paired["east"].add(east_name)
            west_pin = west.pins.get(west_name)
            east_pin = east.pins.get(east_name)
            if west_pin is None or east_pin is None:
                for name, pin, copy in ((west_name, west_pin, "west"), (east_name, east_pin, "east")):
                    if pin is None:
                        problems.append(f"{name} is missing from the {copy} copy, so its partner is unmatched")
                continue
            if west_pin["direction"] != direction or east_pin["direction"] != OPPOSITE[direction]:
                problems.append(f"{west_name} is {west_pin['direction']} and {east_name} is {east_pin['direction']}, "
                                f"expected {direction} on the west copy and {OPPOSITE[direction]} on the east copy")
            west_shapes = seam_shapes(west_pin, "east")
            east_shapes = seam_shapes(east_pin, "west")
            if not west_shapes or not east_shapes:
                for name, shapes, edge in ((west_name, west_shapes, "east"), (east_name, east_shapes, "west")):
                    if not shapes:
                        problems.append(f"{name} has no shape on its copy's {edge} edge")
                continue
            west_layers = {shape[0] for shape in west_shapes}
            east_layers = {shape[0] for shape in east_shapes}
            if west_layers != {layer} or east_layers != {layer}:
                problems.append(f"{west_name} is on {'/'.join(sorted(west_layers))} and {east_name} on "
                                f"{'/'.join(sorted(east_layers))}, expected {layer}")
                continue
            spans_west = sorted((y0, y1) for _, _, y0, _, y1 in west_shapes)
            spans_east = sorted((y0, y1) for _, _, y0, _, y1 in east_shapes)
            if spans_west != spans_east:
                problems.append(f"{west_name} of the west copy sits at y {um(spans_west[0][0])} to {um(spans_west[0][1])} um "
                                f"and {east_name} of the east copy at {um(spans_east[0][0])} to {um(spans_east[0][1])} um")
            touching = [(a, b) for a in west_shapes for b in east_shapes
                        if b[1] <= a[3] and min(a[4], b[4]) > max(a[2], b[2])]
            if not touching:
                problems.append(f"{west_name} and {east_name} do not overlap across the seam")
            if len(problems) == before:
                layers[layer] = layers.get(layer, 0) + 1

    # Anything else on the seam would face nothing in the neighbour
    for copy, macro, edge in (("west", west, "east"), ("east", east, "west")):
        for name, pin in sorted(macro.signal_pins().items()):
            if name not in paired[copy] and seam_shapes(pin, edge):
                problems.append(f"{name} of the {copy} copy sits on the seam without a partner")
    return layers


def check_pin_order(path, macro, scale, problems):
    try:
        with open(path) as pins:
            lines = [line.split() for line in pins if line.strip()]
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    if not lines or lines[0] != PIN_ORDER_HEADER:
        fail(f"{path} does not start with the header '{' '.join(PIN_ORDER_HEADER)}'")
    rows = lines[1:]
    if not rows:
        fail(f"{path} lists no pins")

    expected = macro.signal_pins()
    seen = {}
    last = None
    for number, fields in enumerate(rows, 2):
        if len(fields) != 6:
            problems.append(f"{path} line {number} has {len(fields)} fields, expected 6")
            continue
        edge, port, direction, layer, x, y = fields
        if port in seen:
            problems.append(f"{path} lists {port} twice")
            continue
        seen[port] = number
        pin = expected.get(port)
        if pin is None:
            problems.append(f"{path} line {number} names {port}, which the LEF does not have")
            continue
        shape = pin["shapes"][0]
        lef_edge = edge_of(shape, macro.size)
        centre = ((shape[1] + shape[3]) // 2, (shape[2] + shape[4]) // 2)
        try:
            position = (round(float(x) * scale), round(float(y) * scale))
        except ValueError:
            problems.append(f"{path} line {number} has a position that is not a number")
            continue
        if edge != lef_edge:
            problems.append(f"{port} is on edge {edge} in {path} and {lef_edge} in the LEF")
        if direction != pin["direction"].lower():
            problems.append(f"{port} is {direction} in {path} and {pin['direction'].lower()} in the LEF")
        if layer != shape[0]:
            problems.append(f"{port} is on {layer} in {path} and {shape[0]} in the LEF")
        if any(abs(a - b) > 1 for a, b in zip(position, centre)):
            problems.append(f"{port} is at ({x}, {y}) um in {path} and at ({centre[0] / scale:.3f}, "
                            f"{centre[1] / scale:.3f}) um in the LEF")
        if edge in EDGE_ORDER:
            key = (EDGE_ORDER.index(edge), position[1] if edge in "WE" else position[0])
            if last is not None and key < last:
                problems.append(f"{port} on edge {edge} is out of order in {path}")
            last = key
        else:
            problems.append(f"{path} line {number} has an unknown edge {edge}")
    missing = sorted(set(expected) - set(seen))
    if missing:
        problems.append(f"{path} lacks {len(missing)} pins of the LEF, for example {missing[0]}")
    return len(rows)


def main():
    parser = argparse.ArgumentParser(description="Two copies of a block abutted west to east: every seam pin meets its partner.")
    parser.add_argument("lef", nargs="+", help="the west copy's LEF, and the east copy's if it differs")
    parser.add_argument("--pins", help="pin-order file to compare with the LEF")
    parser.add_argument("--macro", help="macro to read, if a LEF holds several")
    args = parser.parse_args()
    if len(args.lef) > 2:
        parser.error("give one LEF, or two: west copy, then east copy")

    west, scale = load(args.lef[0], args.macro)
    east, east_scale = load(args.lef[-1], args.macro)
    if east_scale != scale:
        fail(f"{args.lef[0]} and {args.lef[-1]} use different database units")

    problems = []
    layers = check_seam(west, east, scale, problems)
    rows = None
    if args.pins:
        rows = 0
        for path in dict.fromkeys(args.lef):
            macro, _ = load(path, args.macro)
            rows = check_pin_order(args.pins, macro, scale, problems)

    copies = f"{args.lef[0]} (west)" + (f" and {args.lef[1]} (east)" if len(args.lef) == 2 else ", placed twice")
    print(f"{copies}: {west.size[0] / scale:g} x {west.size[1] / scale:g} um, east copy at x = {west.size[0] / scale:g} um")
    for layer, count in sorted(layers.items()):
        print(f"  {count} seam pairs on {layer} meet at the same offset")
    if rows is not None:
        print(f"  {args.pins}: {rows} pins compared with the LEF")
    for problem in problems[:SHOWN]:
        print(f"FAIL: {problem}")
    if len(problems) > SHOWN:
        print(f"FAIL: ... {len(problems)} problems in all")
    if problems:
        fail(f"{len(problems)} {'problem' if len(problems) == 1 else 'problems'} at the seam or in the pin order")
    pairs = sum(layers.values())
    print(f"PASS abutment: {pairs} seam pairs meet their partners" + (", pin order agrees with the LEF" if rows else ""))


main()
