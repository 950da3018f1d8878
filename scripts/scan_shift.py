#!/usr/bin/env python3
import argparse
import glob
import os
import random
import re
import subprocess
import sys

RESULTS = "build/flow/fxc/results/asap7/fxc/base"
MARGIN = 256        # cycles shifted beyond the longest chain
SNAPSHOTS = 16      # last cycles at which every flop is read
PERIOD = 10         # ns, shift clock
VT_NAMES = {"L": "LVT", "SL": "SLVT", "R": "RVT"}

# The Liberty reader leaves out the clock gate, and the tap cell has no function.
OWN_CELLS = """
module ICGx{drive}_ASAP7_75t_{vt} (input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always @(CLK or ENA or SE) if (!CLK) enable <= ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""

# Cells have no delay. Every flop model updates by nonblocking assignment, so a flop behind a clock
# gate still takes the old value of its neighbour on the free clock.
BENCH = """`timescale 1ns/1ps
module scan_bench;
  reg clock = 1'b0;
  reg [8:0] scan_in = 9'b0;
  wire [8:0] scan_out;
  reg [8:0] pattern [0:{cycles} + 1];
  integer cycle;
  integer stream;
  integer snapshot;

  fxc dut (
    .core_clk(clock), .apb_clk(clock),
    .core_rst_n(1'b1), .apb_rst_n(1'b1),
    .scan_mode(1'b1), .scan_en(1'b1),
    .scan_in(scan_in), .scan_out(scan_out)
  );

  always #{half} clock = ~clock;

  initial begin
    $readmemb("pattern.txt", pattern);
    stream = $fopen("scan_out.txt", "w");
    snapshot = $fopen("flops.txt", "w");
    scan_in = pattern[0];
    for (cycle = 0; cycle <= {cycles}; cycle = cycle + 1) begin
      @(negedge clock);
      #1;
      $fdisplay(stream, "%b", scan_out);
      if (cycle > {cycles} - {snapshots}) begin
{reads}
      end
      scan_in = pattern[cycle + 1];
    end
    $fclose(stream);
    $fclose(snapshot);
    $finish;
  end
endmodule
"""


# Two copies in a row, as the pair joins them: every chain runs through the west copy and then the
# east one. One copy's clock comes {skew} ps after the other's.
PAIR_BENCH = """`timescale 1ns/1ps
module scan_bench;
  reg clock = 1'b0;
  wire west_clock;
  wire east_clock;
  reg [8:0] scan_in = 9'b0;
  wire [8:0] scan_link;
  wire [8:0] scan_out;
  reg [8:0] pattern [0:{cycles} + 1];
  integer cycle;
  integer stream;

  assign #({west_delay}) west_clock = clock;
  assign #({east_delay}) east_clock = clock;

  fxc u_west (
    .core_clk(west_clock), .apb_clk(west_clock),
    .core_rst_n(1'b1), .apb_rst_n(1'b1),
    .scan_mode(1'b1), .scan_en(1'b1),
    .scan_in(scan_in), .scan_out(scan_link)
  );

  fxc u_east (
    .core_clk(east_clock), .apb_clk(east_clock),
    .core_rst_n(1'b1), .apb_rst_n(1'b1),
    .scan_mode(1'b1), .scan_en(1'b1),
    .scan_in(scan_link), .scan_out(scan_out)
  );

  always #{half} clock = ~clock;

  initial begin
    $readmemb("pattern.txt", pattern);
    stream = $fopen("scan_out.txt", "w");
    scan_in = pattern[0];
    for (cycle = 0; cycle <= {cycles}; cycle = cycle + 1) begin
      @(negedge clock);
      #1;
      $fdisplay(stream, "%b", scan_out);
      scan_in = pattern[cycle + 1];
    end
    $fclose(stream);
    $finish;
  end
endmodule
"""


# Fill and decap cells have no logic and no model, so the netlist leaves them out.
WRITE_NETLIST = """read_db {database}
set fill {{}}
foreach lib [[ord::get_db] getLibs] {{
  foreach master [$lib getMasters] {{
    if {{[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]}} {{
      lappend fill [$master getName]
    }}
  }}
}}
write_verilog -remove_cells $fill {netlist}
"""


def run(command, log):
    print("+", " ".join(command), flush=True)
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"FAIL: {command[0]} exited with {result.returncode}, see {log}")


def read_chains(path):
    chains = {}
    for line in open(path):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "chain":
            chain = chains[int(fields[1])] = {"length": int(fields[5]), "flops": [], "inverted": None}
        elif fields[0] == "lockup":
            chains[int(fields[1])]["lockup"] = fields[2].replace("\\", "")
        elif fields[0] == "end":
            chains[int(fields[1])]["inverted"] = int(fields[3])
        else:
            chain["flops"].append((fields[1].replace("\\", ""), int(fields[2])))
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", default=f"{RESULTS}/3_place.odb")
    parser.add_argument("--chains", default=f"{RESULTS}/scan_chains.txt")
    parser.add_argument("--netlist", help="simulate this netlist instead of writing one from the database")
    parser.add_argument("--work", default="build/scan")
    parser.add_argument("--pair-late", choices=["west", "east"],
                        help="shift through two copies in a row, this one's clock coming --skew ps late")
    parser.add_argument("--skew", type=int, default=30, help="ps")
    arguments = parser.parse_args()

    # INPUTS
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    sram_models = sorted(glob.glob("sim/*.v"))
    for path in [arguments.chains, arguments.netlist or arguments.database] + sram_models:
        if not os.path.isfile(path):
            sys.exit(f"FAIL: {path} is missing")
    os.makedirs(arguments.work, exist_ok=True)
    work = os.path.abspath(arguments.work)
    chains = read_chains(arguments.chains)
    if sorted(chains) != list(range(9)):
        sys.exit(f"FAIL: {arguments.chains} lists chains {sorted(chains)}")
    for index, chain in chains.items():
        if len(chain["flops"]) != chain["length"] or chain["inverted"] is None or "lockup" not in chain:
            sys.exit(f"FAIL: chain {index} record is incomplete")

    # NETLIST
    netlist = f"{work}/fxc.v"
    if arguments.netlist:
        netlist = os.path.abspath(arguments.netlist)
    else:
        with open(f"{work}/write_netlist.tcl", "w") as script:
            script.write(WRITE_NETLIST.format(database=os.path.abspath(arguments.database), netlist=netlist))
        run(["openroad", "-no_init", "-exit", f"{work}/write_netlist.tcl"], f"{work}/openroad.log")
    text = open(netlist).read()
    instances = set(re.findall(r"^\s*(\w+)\s+\\?(\S+)\s*\(", text, re.M))
    masters = {master for master, _ in instances}
    names = {name for _, name in instances}

    # CELL MODELS
    libraries = []
    for vt in sorted({match.group(1) for match in map(re.compile(r"_ASAP7_75t_(\w+)$").search, masters) if match}):
        found = glob.glob(f"{flow_home}/platforms/asap7/lib/NLDM/asap7sc7p5t_*_{VT_NAMES[vt]}_TT_nldm_2*.lib*")
        if not found:
            sys.exit(f"FAIL: no Liberty for the {VT_NAMES[vt]} cells")
        libraries += sorted(found)
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {' '.join(libraries)}; write_verilog -noattr {work}/cells.v"],
        f"{work}/yosys.log")
    with open(f"{work}/own_cells.v", "w") as models:
        for master in sorted(masters):
            gate = re.match(r"ICGx(\w+)_ASAP7_75t_(\w+)$", master)
            if gate:
                models.write(OWN_CELLS.format(drive=gate.group(1), vt=gate.group(2)))
            elif master.startswith("TAPCELL"):
                models.write(f"module {master};\nendmodule\n")

    # PATTERN
    # Each chain gets its own random bits, so a short between chains or an offset of any length shows.
    copies = 2 if arguments.pair_late else 1
    longest = max(len(chain["flops"]) for chain in chains.values())
    cycles = copies * longest + MARGIN
    generators = {index: random.Random(index) for index in chains}
    streams = {index: [generators[index].getrandbits(1) for _ in range(cycles + 2)] for index in chains}
    with open(f"{work}/pattern.txt", "w") as pattern:
        for cycle in range(cycles + 2):
            pattern.write("".join(str(streams[index][cycle]) for index in reversed(range(9))) + "\n")

    # BENCH
    reads = []
    for index in range(9):
        missing = [name for name, _ in chains[index]["flops"] + [(chains[index]["lockup"], 0)] if name not in names]
        if missing:
            sys.exit(f"FAIL: chain {index} names {len(missing)} flops absent from the netlist, such as {missing[0]}")
        bits = ", ".join(f"dut.\\{name} .QN" for name, _ in chains[index]["flops"])
        reads.append(f'        $fdisplay(snapshot, "%b", {{{bits}}});')
    with open(f"{work}/scan_bench.v", "w") as bench:
        if arguments.pair_late:
            delays = {side: arguments.skew / 1000 if side == arguments.pair_late else 0 for side in ("west", "east")}
            bench.write(PAIR_BENCH.format(cycles=cycles, half=PERIOD // 2, west_delay=delays["west"],
                                          east_delay=delays["east"]))
        else:
            bench.write(BENCH.format(cycles=cycles, half=PERIOD // 2, snapshots=SNAPSHOTS, reads="\n".join(reads)))

    # SIMULATION
    run(["iverilog", "-g2012", "-s", "scan_bench", "-o", f"{work}/scan_bench.vvp", f"{work}/scan_bench.v", netlist,
         f"{work}/cells.v", f"{work}/own_cells.v"] + [os.path.abspath(path) for path in sram_models],
        f"{work}/iverilog.log")
    log = f"{work}/vvp.log"
    print("+ vvp scan_bench.vvp", flush=True)
    with open(log, "w") as output:
        if subprocess.run(["vvp", "-n", "scan_bench.vvp"], cwd=work, stdout=output, stderr=subprocess.STDOUT).returncode:
            sys.exit(f"FAIL: vvp stopped, see {log}")
    observed = [line.strip() for line in open(f"{work}/scan_out.txt")]
    snapshots = [] if arguments.pair_late else [line.strip() for line in open(f"{work}/flops.txt")]
    if len(observed) != cycles + 1 or len(snapshots) != (0 if arguments.pair_late else 9 * SNAPSHOTS):
        sys.exit(f"FAIL: the simulation stopped early, see {log}")

    # COMPARISON
    # Both are read at the falling edge after the rising edge that took in bit `cycle`. Flop i then
    # holds bit cycle - i with its recorded inversions, and QN shows the inverse.
    failures = 0
    for index in range(9):
        chain = chains[index]
        length = copies * len(chain["flops"])
        inverted = copies * chain["inverted"] % 2
        sent = streams[index]
        port_errors = []
        for cycle in range(length - 1, cycles + 1):
            if observed[cycle][8 - index] != str(sent[cycle - length + 1] ^ inverted):
                port_errors.append(cycle)
        flop_errors = set()
        for snapshot in range(0 if arguments.pair_late else SNAPSHOTS):
            cycle = cycles - SNAPSHOTS + 1 + snapshot
            values = snapshots[9 * snapshot + index]
            for position, (name, inverted) in enumerate(chain["flops"]):
                if values[position] != str(1 ^ sent[cycle - position] ^ inverted):
                    flop_errors.add(position)
        checked = cycles + 2 - length
        if port_errors or flop_errors:
            failures += 1
            detail = f"{len(port_errors)} of {checked} bits wrong at scan_out[{index}]"
            if port_errors:
                detail += f" (first at cycle {port_errors[0]})"
            if flop_errors:
                first = min(flop_errors)
                detail += f", {len(flop_errors)} flops off the record, first at {first} {chain['flops'][first][0]}"
            print(f"FAIL chain {index}: {length} flops, {detail}")
        else:
            where = f"the {arguments.pair_late} copy {arguments.skew} ps late" if arguments.pair_late else \
                f"every flop at {SNAPSHOTS} cycles"
            print(f"PASS chain {index}: {length} flops, {checked} bits at scan_out[{index}] and {where}")
    if failures:
        sys.exit(f"FAIL: {failures} of 9 chains")
    print("PASS: 9 chains")


if __name__ == "__main__":
    main()
