import re
import sys

import odb

USAGE = "usage: openroad -python -exit scripts/check_floorplan.py PLACED.odb flow/fxc/config.mk"
UTILIZATION_RANGE = (0.45, 0.65)    # cells, taps and macros over the core, after placement
ASPECT_RANGE = (1.4, 1.6)
CORE_CHAINS = 8
APB_CHAINS = 1
BUFFERS = ("BUF", "HB")
LOCKUPS = ("DLL",)


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


class Checker:
    def __init__(self, block, settings):
        self.block = block
        self.settings = settings
        self.dbu = block.getDbUnitsPerMicron()
        self.failures = []

    def um(self, value):
        return value / self.dbu

    def fail(self, message):
        self.failures.append(message)

    def expect(self, condition, message):
        if not condition:
            self.fail(message)
        return condition


def pin_shape(bterm):
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    return boxes[0] if boxes else None


def check_outline(check):
    die = check.block.getDieArea()
    core = check.block.getCoreArea()
    expected_die = [float(value) for value in check.settings["DIE_AREA"].split()]
    expected_core = [float(value) for value in check.settings["CORE_AREA"].split()]
    found_die = [check.um(value) for value in (die.xMin(), die.yMin(), die.xMax(), die.yMax())]
    found_core = [check.um(value) for value in (core.xMin(), core.yMin(), core.xMax(), core.yMax())]
    check.expect(all(abs(a - b) < 1e-3 for a, b in zip(found_die, expected_die)),
                 f"outline {found_die} differs from DIE_AREA {expected_die}")
    check.expect(all(abs(a - b) < 1e-3 for a, b in zip(found_core, expected_core)),
                 f"core {found_core} differs from CORE_AREA {expected_core}")
    aspect = die.dx() / die.dy()
    check.expect(ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1], f"outline aspect {aspect:.2f} is not about 3:2")
    strap_pitch = float(check.settings["FXC_M7_STRAPS"].split()[2])
    widths = check.um(die.dx()) / strap_pitch
    check.expect(abs(widths - round(widths)) < 1e-6, f"width {check.um(die.dx())} um is no multiple of the M7 pitch {strap_pitch} um")


def check_utilization(check):
    core = check.block.getCoreArea()
    area = 0
    for inst in check.block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL") or master.getName().startswith(("FILLER", "DECAP")):
            continue
        area += master.getWidth() * master.getHeight()
    utilization = area / (core.dx() * core.dy())
    print(f"utilization {100 * utilization:.1f}%")
    check.expect(UTILIZATION_RANGE[0] <= utilization <= UTILIZATION_RANGE[1],
                 f"utilization {100 * utilization:.1f}% is outside {UTILIZATION_RANGE[0]:.0%} to {UTILIZATION_RANGE[1]:.0%}")


def macros(check, master_name):
    found = [inst for inst in check.block.getInsts() if inst.getMaster().getName() == master_name]
    return sorted(found, key=lambda inst: inst.getBBox().xMin())


def check_macros(check):
    core = check.block.getCoreArea()
    banks = macros(check, "fakeram_256x128")
    staging = macros(check, "fakeregfile_64x64")
    if not check.expect(len(banks) == 6, f"{len(banks)} fakeram_256x128 banks, expected 6"):
        return
    if not check.expect(len(staging) == 2, f"{len(staging)} fakeregfile_64x64, expected 2"):
        return
    m4_pitch = check.block.getTech().findLayer("M4").getPitch()
    channel = float(check.settings["FXC_BANK_CHANNEL"])
    for inst in banks:
        check.expect(core.yMax() - inst.getBBox().yMax() < m4_pitch,
                     f"bank {inst.getName()} is not flush with the north edge")
    for pair in range(3):
        left, right = banks[2 * pair], banks[2 * pair + 1]
        check.expect(left.getOrient() == "MY" and right.getOrient() == "R0",
                     f"bank pair {pair} faces {left.getOrient()} and {right.getOrient()}, expected MY (FN) and R0 (N)")
        gap = check.um(right.getBBox().xMin() - left.getBBox().xMax())
        check.expect(abs(gap - channel) < 0.1, f"bank pair {pair} channel is {gap:.2f} um, expected {channel}")
    west_of_banks = banks[0].getBBox().xMin()
    for inst in check.block.getInsts():
        box = inst.getBBox()
        if inst.getMaster().isBlock() and box.xMin() < west_of_banks and box.yMax() > banks[0].getBBox().yMin():
            check.fail(f"macro {inst.getName()} lies in the north-west corner")
    left, right = staging
    check.expect(left.getOrient() == "MY" and right.getOrient() == "R0",
                 f"staging pair faces {left.getOrient()} and {right.getOrient()}, expected MY (FN) and R0 (N)")
    for inst in staging:
        box = inst.getBBox()
        check.expect(box.yMin() - core.yMin() < m4_pitch, f"staging {inst.getName()} is not on the south edge")
        check.expect(box.xMax() < (core.xMin() + core.xMax()) / 2, f"staging {inst.getName()} is not west of centre")
    for inst in banks + staging:
        check.expect(inst.isFixed(), f"macro {inst.getName()} is not fixed")


def check_keepouts(check):
    halo_x = round(float(check.settings["MACRO_ROWS_HALO_X"]) * check.dbu)
    halo_y = round(float(check.settings["MACRO_ROWS_HALO_Y"]) * check.dbu)
    zones = []
    for inst in check.block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            zones.append((inst.getName(), box.xMin() - halo_x, box.yMin() - halo_y, box.xMax() + halo_x, box.yMax() + halo_y))

    def inside(box):
        for name, x0, y0, x1, y1 in zones:
            if box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0:
                return name
        return None

    for row in check.block.getRows():
        name = inside(row.getBBox())
        if name:
            check.fail(f"row {row.getName()} enters the keep-out of {name}")
    for inst in check.block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        name = inside(inst.getBBox())
        if name:
            check.fail(f"cell {inst.getName()} lies in the keep-out of {name}")


def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


def check_pins(check):
    die = check.block.getDieArea()
    sides = {}
    stream_in = ["stream_in_valid"] + bus("stream_in_head", 16) + bus("stream_in_data", 128)
    stream_out = ["stream_out_valid"] + bus("stream_out_head", 16) + bus("stream_out_data", 128)
    chain_west = ["chain_in_valid"] + bus("chain_in_tag", 16) + bus("chain_in_data", 64) + ["chain_in_ready"]
    chain_east = ["chain_out_valid"] + bus("chain_out_tag", 16) + bus("chain_out_data", 64) + ["chain_out_ready"]
    north = (["apb_clk", "apb_rst_n", "core_rst_n", "scan_en", "scan_mode"] + bus("scan_in", 9) + bus("scan_out", 9)
             + ["apb_psel", "apb_penable", "apb_pwrite", "apb_pready", "apb_pslverr"]
             + bus("apb_paddr", 12) + bus("apb_pwdata", 32) + bus("apb_prdata", 32))
    for name in stream_in:
        sides[name] = ("west", "M4")
    for name in stream_out:
        sides[name] = ("east", "M4")
    for name in chain_west:
        sides[name] = ("west", "M6")
    for name in chain_east:
        sides[name] = ("east", "M6")
    for name in north:
        sides[name] = ("north", "M5")
    sides["core_clk"] = ("south", "M5")

    names = {bterm.getName() for bterm in check.block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")}
    for name in sorted(names - set(sides)):
        check.fail(f"port {name} has no planned side")
    shapes = {}
    for name, (side, layer) in sides.items():
        bterm = check.block.findBTerm(name)
        shape = pin_shape(bterm) if bterm else None
        if not check.expect(shape is not None, f"port {name} is missing or unplaced"):
            continue
        shapes[name] = shape
        found = {"west": shape.xMin() == die.xMin(), "east": shape.xMax() == die.xMax(),
                 "south": shape.yMin() == die.yMin(), "north": shape.yMax() == die.yMax()}
        check.expect(found[side], f"port {name} is not on the {side} edge")
        check.expect(shape.getTechLayer().getName() == layer,
                     f"port {name} is on {shape.getTechLayer().getName()}, expected {layer}")
    for west, east in list(zip(stream_in, stream_out)) + list(zip(chain_west, chain_east)):
        if west in shapes and east in shapes:
            offset_west = shapes[west].yMin() + shapes[west].yMax()
            offset_east = shapes[east].yMin() + shapes[east].yMax()
            check.expect(offset_west == offset_east,
                         f"{west} and {east} sit at {check.um(offset_west) / 2:.3f} and {check.um(offset_east) / 2:.3f} um")
            check.expect(shapes[west].getTechLayer().getName() == shapes[east].getTechLayer().getName(),
                         f"{west} and {east} are on different layers")
    if "core_clk" in shapes:
        check.expect(shapes["core_clk"].xMax() - die.xMin() < die.dx() // 10, "core_clk is not at the south-west corner")


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_port(iterm):
    net = iterm.getNet()
    while net is not None:
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        source = driver(net)
        if source is None:
            return None
        inst = source.getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif master.startswith(BUFFERS):
            net = inst.findITerm("A").getNet()
        else:
            return None
    return None


def scan_loads(net, latches=None):
    """Scan inputs and scan output ports that a net reaches through buffers and lockup latches."""
    found, pending, seen = [], [net], set()
    while pending:
        net = pending.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                found.append(bterm.getName())
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI":
                found.append(inst)
            elif inst.getMaster().getName().startswith(LOCKUPS) and iterm.getMTerm().getName() == "D":
                if latches is not None:
                    latches.append(inst)
                pending.append(inst.findITerm("Q").getNet())
            elif inst.getMaster().getName().startswith(BUFFERS):
                pending.append(inst.findITerm("Y").getNet())
    return found


def check_scan(check):
    flops = {inst.getName() for inst in check.block.getInsts() if inst.getMaster().getName().startswith("SDF")}
    plain = [inst.getName() for inst in check.block.getInsts() if re.match(r"DFF[HL]Q", inst.getMaster().getName())]
    check.expect(not plain, f"{len(plain)} plain flops without scan, for example {plain[:3]}")
    chained = set()
    lengths = {"core_clk": [], "apb_clk": []}
    for index in range(CORE_CHAINS + APB_CHAINS):
        expected_clock = "core_clk" if index < CORE_CHAINS else "apb_clk"
        bterm = check.block.findBTerm(f"scan_in[{index}]")
        latches = []
        loads = scan_loads(bterm.getNet(), latches) if bterm else []
        count = 0
        while True:
            if len(loads) != 1:
                check.fail(f"chain {index} branches or breaks after {count} flops ({len(loads)} scan loads)")
                break
            load = loads[0]
            if isinstance(load, str):
                check.expect(load == f"scan_out[{index}]", f"chain {index} ends on {load}")
                break
            check.expect(not latches, f"chain {index} passes a latch before {load.getName()}")
            name = load.getName()
            if not check.expect(name not in chained, f"chain {index} reaches {name} a second time"):
                break
            chained.add(name)
            count += 1
            clock = clock_port(load.findITerm("CLK"))
            check.expect(clock == expected_clock, f"chain {index} holds {name} clocked from {clock}")
            loads = scan_loads(load.findITerm("QN").getNet(), latches)
        # The chain leaves through one lockup latch on its own clock, so scan_out changes half a cycle late.
        if check.expect(len(latches) == 1, f"chain {index} ends through {len(latches)} lockup latches"):
            clock = clock_port(latches[0].findITerm("CLK"))
            check.expect(clock == expected_clock, f"chain {index} has its lockup latch clocked from {clock}")
        lengths[expected_clock].append(count)
        print(f"chain {index} on {expected_clock}: {count} flops")
    missing = flops - chained
    check.expect(not missing, f"{len(missing)} scan flops are on no chain, for example {sorted(missing)[:3]}")
    core = lengths["core_clk"]
    check.expect(max(core) - min(core) <= 1, f"core_clk chains are unbalanced: {core}")


def check_layers(check):
    check.expect(check.settings.get("MIN_ROUTING_LAYER") == "M2", "MIN_ROUTING_LAYER is not M2")
    check.expect(check.settings.get("MAX_ROUTING_LAYER") == "M7", "MAX_ROUTING_LAYER is not M7")
    allowed = {f"M{level}" for level in range(1, 8)} | {f"V{level}" for level in range(0, 7)}
    for net in check.block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                layers = [wire.getTechLayer().getName()] if not wire.isVia() else []
                for layer in layers:
                    check.expect(layer in allowed, f"supply wire of {net.getName()} on {layer}")
        wire = net.getWire()
        if wire is not None:
            check.fail(f"net {net.getName()} is already routed at placement")
    for bterm in check.block.getBTerms():
        shape = pin_shape(bterm)
        if shape is not None:
            check.expect(shape.getTechLayer().getName() in allowed, f"port {bterm.getName()} is above M7")
    supply_pins = {pin_shape(bterm).getTechLayer().getName()
                   for bterm in check.block.getBTerms() if bterm.getSigType() in ("POWER", "GROUND") and pin_shape(bterm)}
    check.expect(supply_pins == {"M7"}, f"supply pins are on {sorted(supply_pins)}, expected M7")


def main():
    if len(sys.argv) != 3:
        sys.exit(USAGE)
    db = odb.dbDatabase.create()
    db = odb.read_db(db, sys.argv[1])
    if db is None or db.getChip() is None:
        sys.exit(f"FAIL: cannot read {sys.argv[1]}")
    check = Checker(db.getChip().getBlock(), read_settings(sys.argv[2]))
    for step in (check_outline, check_utilization, check_macros, check_keepouts, check_pins, check_scan, check_layers):
        before = len(check.failures)
        step(check)
        status = "ok" if len(check.failures) == before else "FAIL"
        print(f"{step.__name__[6:]}: {status}")
    for failure in check.failures[:100]:
        print(f"FAIL: {failure}")
    if check.failures:
        sys.exit(f"floorplan check failed with {len(check.failures)} problems")
    print("floorplan check passed")


main()
