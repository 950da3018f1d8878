#!/usr/bin/env python3
import argparse
import re

BUFFER = "BUFx4_ASAP7_75t_L"
CAPACITANCE = 0.5    # fF on each top net
RESISTANCE = 5.0     # ohm from the driver to each load


def block_ports(netlist):
    text = open(netlist).read()
    header = re.search(r"^module fxc\b.*?;(.*?)^\s*(?:wire|[A-Z])", text, re.S | re.M)
    ports = {}
    for direction, high, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):0\]\s+)?(\w+);", header.group(1), re.M):
        ports[name] = (direction, int(high) + 1 if high else 0)
    return ports


def bits(name, width):
    return [name] if width == 0 else [f"{name}[{bit}]" for bit in range(width)]


def main():
    parser = argparse.ArgumentParser(description="Two-copy top netlist of fxc and a lumped SPEF for it.")
    parser.add_argument("block_netlist")
    parser.add_argument("netlist")
    parser.add_argument("spef")
    args = parser.parse_args()
    ports = block_ports(args.block_netlist)

    top_ports = {}
    connections = {"u_west": {}, "u_east": {}}
    buffers = []
    nets = {}

    def connect(net, pin, direction):
        nets.setdefault(net, []).append((pin, direction))

    def top_port(name, direction, width):
        top_ports[name] = (direction, width)
        for bit in bits(name, width):
            connect(bit, ("port", bit), "I" if direction == "input" else "O")

    def buffered(source, target):
        index = len(buffers)
        buffers.append((f"port_buffer_{index}", source, target))
        connect(source, (f"port_buffer_{index}", "A"), "I")
        connect(target, (f"port_buffer_{index}", "Y"), "O")

    def block_pin(copy, name, bit, net):
        connections[copy].setdefault(name, []).append(net)
        direction = ports[name][0]
        connect(net, (copy, bit), "I" if direction == "input" else "O")

    # CLOCKS AND SHARED INPUTS
    for name in ("core_clk", "apb_clk"):
        top_port(name, "input", 0)
        for copy in connections:
            block_pin(copy, name, name, name)
    for name in ("core_rst_n", "apb_rst_n", "scan_en", "scan_mode"):
        top_port(name, "input", 0)
        buffered(name, f"{name}_buffered")
        for copy in connections:
            block_pin(copy, name, name, f"{name}_buffered")

    # APB OF EACH COPY
    for copy, side in (("u_west", "west"), ("u_east", "east")):
        for name, (direction, width) in ports.items():
            if not name.startswith("apb_p"):
                continue
            top_name = name.replace("apb_", f"apb_{side}_")
            top_port(top_name, direction, width)
            for top_bit, bit in zip(bits(top_name, width), bits(name, width)):
                inner = f"{copy}_{bit}".replace("[", "_").replace("]", "")
                if direction == "input":
                    buffered(top_bit, inner)
                else:
                    buffered(inner, top_bit)
                block_pin(copy, name, bit, inner)

    # STREAM, CHAIN AND SCAN
    # West inputs and east outputs are buffered at the top's ports, and the copies meet directly.
    links = [("stream_in_valid", "stream_out_valid"), ("stream_in_head", "stream_out_head"),
             ("stream_in_data", "stream_out_data"), ("chain_in_valid", "chain_out_valid"),
             ("chain_in_tag", "chain_out_tag"), ("chain_in_data", "chain_out_data"),
             ("chain_out_ready", "chain_in_ready"), ("scan_in", "scan_out")]
    for inward, outward in links:
        width = ports[inward][1]
        top_port(inward, "input", width)
        top_port(outward, "output", width)
        for bit_in, bit_out in zip(bits(inward, width), bits(outward, width)):
            link = f"link_{bit_out}".replace("[", "_").replace("]", "")
            buffered_in = f"{bit_in}_buffered".replace("[", "_").replace("]", "")
            buffered_out = f"{bit_out}_buffered".replace("[", "_").replace("]", "")
            # chain_out_ready runs east to west, every other link west to east
            first, second = ("u_east", "u_west") if inward == "chain_out_ready" else ("u_west", "u_east")
            buffered(bit_in, buffered_in)
            block_pin(first, inward, bit_in, buffered_in)
            block_pin(first, outward, bit_out, link)
            block_pin(second, inward, bit_in, link)
            block_pin(second, outward, bit_out, buffered_out)
            buffered(buffered_out, bit_out)

    # NETLIST
    with open(args.netlist, "w") as out:
        out.write(f"module fxc_pair ({', '.join(top_ports)});\n")
        for name, (direction, width) in top_ports.items():
            out.write(f"  {direction} {f'[{width - 1}:0] ' if width else ''}{name};\n")
        declared = {bit for name, (direction, width) in top_ports.items() for bit in bits(name, width)}
        for net in nets:
            if net not in declared:
                out.write(f"  wire {net};\n")
        for name, source, target in buffers:
            out.write(f"  {BUFFER} {name} (.A({source}), .Y({target}));\n")
        for copy, pins in connections.items():
            out.write(f"  fxc {copy} (\n")
            out.write(",\n".join(f"    .{name}({{{', '.join(reversed(wires))}}})" if len(wires) > 1
                                 else f"    .{name}({wires[0]})" for name, wires in pins.items()))
            out.write("\n  );\n")
        out.write("endmodule\n")

    # LUMPED PARASITICS
    with open(args.spef, "w") as out:
        out.write('*SPEF "IEEE 1481-1998"\n*DESIGN "fxc_pair"\n*DATE "0"\n*VENDOR "none"\n*PROGRAM "pair_top.py"\n'
                  '*VERSION "1"\n*DESIGN_FLOW "NETLIST_TYPE_VERILOG"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER [ ]\n'
                  '*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n\n')
        for net, pins in nets.items():
            names = [pin[1] if pin[0] == "port" else f"{pin[0]}:{pin[1]}" for pin, _ in pins]
            out.write(f"*D_NET {net} {CAPACITANCE * len(pins)}\n*CONN\n")
            for (pin, direction), name in zip(pins, names):
                kind = "*P" if pin[0] == "port" else "*I"
                out.write(f"{kind} {name} {direction}\n")
            out.write("*CAP\n")
            for index, name in enumerate(names, 1):
                out.write(f"{index} {name} {CAPACITANCE}\n")
            driver = next(name for (pin, direction), name in zip(pins, names)
                          if (pin[0] == "port") == (direction == "I"))
            out.write("*RES\n")
            for index, name in enumerate((name for name in names if name != driver), 1):
                out.write(f"{index} {driver} {name} {RESISTANCE}\n")
            out.write("*END\n\n")


main()
