#!/usr/bin/env python3
"""Scan shift simulation of one level's netlist through every chain of its chain lists."""

import argparse
import random
import re
import subprocess
import sys
from pathlib import Path

PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\\?\S+?)\s*;", re.M)
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
UNCONNECTED = re.compile(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(\s*\)\s*;", re.M)
MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)


def fail(message):
    print(f"FAIL  {message}")
    print("scan_shift: failed")
    sys.exit(1)


def run(command, log, timeout, folder=None):
    """A tool run that must end in time and with status 0."""
    try:
        with open(log, "w") as out:
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout,
                                    cwd=folder).returncode
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran past {timeout} s (log {log})")
    if status != 0:
        fail(f"{command[0]} stopped with status {status} (log {log})")


def read_chains(path):
    """Scan port index and length of each chain in a chain list of the flow."""
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t")[:3] != ["chain", "domain", "flops"]:
        fail(f"{path} is no chain list")
    chains = {}
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 5 or not fields[0].isdigit() or not fields[2].isdigit():
            fail(f"{path}: unreadable line '{line}'")
        chains[int(fields[0])] = (int(fields[2]), fields[1])
    if not chains:
        fail(f"{path} lists no chain")
    return chains


def module_header(text, name):
    """Ports of a netlist's module, as name: (width, direction)."""
    start = re.search(rf"^\s*module\s+{name}\b", text, re.M)
    if not start:
        fail(f"no module {name} in the netlist")
    body = text[start.start():text.find("endmodule", start.start())]
    return {match[3]: (int(match[1]) - int(match[2]) + 1 if match[1] else 1, match[0]) for match in PORT.findall(body)}


def own_models(netlists, defined):
    """Models for the cells that Liberty gives no function: clock gates, and taps and fill."""
    needed = set()
    physical = set()
    for text in netlists:
        needed |= {cell for cell, _ in INSTANCE.findall(text)}
        physical |= set(UNCONNECTED.findall(text))
    models = []
    for cell in sorted(needed - defined - {"module"}):
        if cell.startswith("ICG"):
            # The enable is taken while the clock is low, as in the kit's latch-based gate.
            models.append(
                f"module {cell} (input CLK, input ENA, input SE, output GCLK);\n"
                "    reg enable;\n"
                "    always @(CLK or ENA or SE) if (!CLK) enable <= ENA | SE;\n"
                "    assign GCLK = CLK & enable;\n"
                "endmodule\n")
        elif cell in physical:
            models.append(f"module {cell} ();\nendmodule\n")
        else:
            fail(f"no model for {cell}")
    return "\n".join(models)


def testbench(top, ports, width, cycles):
    connections = []
    ties = []
    for name, (size, direction) in ports.items():
        if name in ("test_clk", "test_mode", "scan_en", "scan_in", "scan_out"):
            continue
        if direction == "output":
            connections.append(f"        .{name}()")
            continue
        value = "1'b1" if re.search(r"rst_n|resetn", name) else "'0"
        ties.append(f"    wire [{size - 1}:0] tie_{name} = {value};")
        connections.append(f"        .{name}(tie_{name})")
    connections += ["        .test_clk(test_clk)", "        .test_mode(1'b1)", "        .scan_en(1'b1)",
                    "        .scan_in(scan_in)", "        .scan_out(scan_out)"]
    return f"""`timescale 1ns/1ps
module scan_shift_tb;

    logic test_clk = 1'b0;
    logic [{width - 1}:0] scan_in;
    wire [{width - 1}:0] scan_out;
    logic [{width - 1}:0] pattern [0:{cycles - 1}];
{chr(10).join(ties)}

    {top} u_dut (
{(","+chr(10)).join(connections)}
    );

    integer out_file;
    integer cycle;
    initial begin
        $readmemb("pattern.txt", pattern);
        out_file = $fopen("shifted.txt", "w");
        for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
            scan_in = pattern[cycle];
            #5 test_clk = 1'b1;
            #1 $fwrite(out_file, "%b\\n", scan_out);
            #4 test_clk = 1'b0;
        end
        $fclose(out_file);
        $finish;
    end

endmodule
"""


def shifts_through(sent, received, chain, length, cycles):
    """Whether the chain's output follows its input by this many flops, each of which inverts."""
    flip = length % 2
    return all(received[cycle][chain] == str(int(sent[cycle - length + 1][chain]) ^ flip)
               for cycle in range(length - 1, cycles))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, help="the level's netlist")
    parser.add_argument("--chains", required=True, help="the level's chain list")
    parser.add_argument("--lane", default="", help="module of the hardened lane, if the level holds copies")
    parser.add_argument("--lane-netlist", default="")
    parser.add_argument("--lane-chains", default="")
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--case", default="", help="a bad input: a module run beside the testbench")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    inputs = [arguments.netlist, arguments.chains, *arguments.libs, *arguments.models, arguments.case]
    if arguments.lane:
        inputs += [arguments.lane_netlist, arguments.lane_chains]
    for name in filter(None, inputs):
        if not Path(name).is_file():
            fail(f"{name} is missing")

    # Chains
    # A lane copy's chains take the level's scan ports from its index times the lane's chain count.
    chains = read_chains(arguments.chains)
    netlist = Path(arguments.netlist).read_text()
    netlists = [netlist]
    files = [Path(arguments.netlist)]
    if arguments.lane:
        lane_netlist = Path(arguments.lane_netlist).read_text()
        netlists.append(lane_netlist)
        files.append(Path(arguments.lane_netlist))
        copies = sorted((name.lstrip("\\") for cell, name in INSTANCE.findall(netlist) if cell == arguments.lane),
                        key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])
        if not copies:
            fail(f"{arguments.netlist} holds no {arguments.lane}")
        lane_chains = read_chains(arguments.lane_chains)
        count = max(lane_chains) + 1
        for index, copy in enumerate(copies):
            for port, (length, domain) in lane_chains.items():
                chains[index * count + port] = (length, f"{copy}.{domain}")
    ports = module_header(netlist, arguments.top)
    for port in ("test_clk", "test_mode", "scan_en", "scan_in", "scan_out"):
        if port not in ports:
            fail(f"{arguments.top} has no port {port}")
    width = ports["scan_in"][0]
    if ports["scan_out"][0] != width or sorted(chains) != list(range(width)):
        fail(f"{len(chains)} listed chains, up to scan port {max(chains)}, don't match the {width} scan ports")

    # Cell models
    # Liberty gives every cell's function except the clock gates', which are written here. Taps
    # and fill get empty modules.
    cells = out / "cells.v"
    reads = "; ".join(f"read_liberty -ignore_miss_func {lib}" for lib in arguments.libs)
    run(["yosys", "-q", "-p", f"{reads}; write_verilog -noattr {cells}"], out / "cells.log", arguments.timeout)
    defined = set(MODULE.findall(cells.read_text()))
    for model in arguments.models:
        defined |= set(MODULE.findall(Path(model).read_text()))
    for text in netlists:
        defined |= set(MODULE.findall(text))
    (out / "own_models.v").write_text(own_models(netlists, defined))

    # Pattern
    # Random bits, long enough for every chain to show 64 of them at its output.
    cycles = max(length for length, _ in chains.values()) + 64
    generator = random.Random(arguments.seed)
    sent = [[str(generator.randint(0, 1)) for _ in range(width)] for _ in range(cycles)]
    (out / "pattern.txt").write_text("".join("".join(reversed(row)) + "\n" for row in sent))
    (out / "scan_shift_tb.sv").write_text(testbench(arguments.top, ports, width, cycles))

    # Simulation
    sources = [out / "scan_shift_tb.sv", out / "own_models.v", cells, *map(Path, arguments.models), *files]
    roots = ["-s", "scan_shift_tb"]
    if arguments.case:
        sources.append(Path(arguments.case))
        roots += ["-s", MODULE.search(Path(arguments.case).read_text())[1]]
    run(["iverilog", "-g2012", *roots, "-o", str(out / "scan_shift.vvp"), *map(str, sources)],
        out / "compile.log", arguments.timeout)
    run(["vvp", "-n", "scan_shift.vvp"], out / "simulation.log", arguments.timeout, out)
    received = [list(reversed(line.strip())) for line in (out / "shifted.txt").read_text().splitlines()]
    if len(received) != cycles or any(len(row) != width for row in received):
        fail(f"the simulation wrote {len(received)} of {cycles} cycles")

    # Chains
    # A chain that fails is searched for the length that it does shift through, if any.
    failed = 0
    report = ["port\tdomain\tflops\tshifted"]
    for port in sorted(chains):
        length, domain = chains[port]
        if shifts_through(sent, received, port, length, cycles):
            report.append(f"{port}\t{domain}\t{length}\tyes")
            continue
        found = [other for other in range(1, cycles - 15) if shifts_through(sent, received, port, other, cycles)]
        seen = f"shifts through {found[0]} flops" if found else "does not shift"
        report.append(f"{port}\t{domain}\t{length}\tno, {seen}")
        print(f"FAIL  chain at scan port {port} ({domain}) should shift through {length} flops and {seen}")
        failed += 1
    (out / "chains.txt").write_text("\n".join(report) + "\n")
    lengths = [length for length, _ in chains.values()]
    print(f"{'FAIL' if failed else 'PASS'}  {len(chains) - failed} of {len(chains)} chains of {min(lengths)} to "
          f"{max(lengths)} flops shift through {arguments.top} ({out / 'chains.txt'})")
    print(f"scan_shift: {'failed' if failed else 'all passed'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
