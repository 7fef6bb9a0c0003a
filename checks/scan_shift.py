#!/usr/bin/env python3
"""Scan shift simulation of one level's netlist through every chain of its chain lists."""

import argparse
import fnmatch
import random
import re
import subprocess
import sys
from pathlib import Path

PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\\?\S+?)\s*;", re.M)
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
UNCONNECTED = re.compile(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(\s*\)\s*;", re.M)
MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
USED_HEADER = ["island", "instance", "class", "master", "function", "x_um", "y_um"]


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


def read_used_spares(path):
    """Instances of a change's list of the spares it uses."""
    lines = Path(path).read_text().splitlines()
    while lines and lines[0].startswith("#"):
        lines.pop(0)
    if not lines or lines[0].split("\t") != USED_HEADER:
        fail(f"{path} has no header row")
    names = []
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(USED_HEADER):
            fail(f"{path}: unreadable line '{line}'")
        names.append(fields[1])
    return names


def flops_off_chains(text, name, chains, used, reset_pattern):
    """The flops of a module's netlist, each on the chains or accounted for by name off them.

    Flops with a connected scan input must number what the chain list gives, which the shift then
    proves. The others are reset synchronizers, free spares (clock on a tie net) or spares that a
    change uses, which its list must name. Returns the counts and the faults."""
    start = re.search(rf"^\s*module\s+{name}\b", text, re.M)
    body = text[start.start():text.find("endmodule", start.start())]
    instances = {}
    for cell, instance, pins in STATEMENT.findall(body):
        if cell != "module":
            instances[instance.lstrip("\\")] = (cell, dict(PIN.findall(pins)))
    ties = {pins[pin] for cell, pins in instances.values() if cell.startswith(("TIELO", "TIEHI")) for pin in pins}
    counts = {"scan": 0, "reset": 0, "free": 0}
    in_use = []
    faults = []
    for instance, (cell, pins) in sorted(instances.items()):
        if not re.match(r"(DFF|SDF)", cell):
            continue
        if pins.get("SI"):
            counts["scan"] += 1
        elif fnmatch.fnmatchcase(instance, reset_pattern):
            counts["reset"] += 1
        elif instance.startswith("spare_") and pins.get("CLK") in ties:
            counts["free"] += 1
            if instance in used:
                faults.append(f"{instance} is listed as used, with its clock tied")
        elif instance.startswith("spare_"):
            if instance in used:
                in_use.append(instance)
            else:
                faults.append(f"spare {instance} is in use and not listed as used")
        else:
            faults.append(f"{instance} ({cell}) is off the chains")
    for instance in used:
        if instance not in instances:
            faults.append(f"used spare {instance} is not in the netlist")
    listed = sum(length for length, _ in chains.values())
    if counts["scan"] != listed:
        faults.append(f"{counts['scan']} flops have a scan input, the chain list holds {listed}")
    return counts, in_use, faults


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
    parser.add_argument("--used-spares", default="", help="the list of spares that a change uses in the level")
    parser.add_argument("--lane-used-spares", default="", help="the same for the lane")
    parser.add_argument("--reset-synchronizers", default="u_*_reset_sync.*", help="flops left off the chains")
    parser.add_argument("--case", default="", help="a bad input: a module run beside the testbench")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    inputs = [arguments.netlist, arguments.chains, *arguments.libs, *arguments.models, arguments.case,
              arguments.used_spares]
    if arguments.lane:
        inputs += [arguments.lane_netlist, arguments.lane_chains, arguments.lane_used_spares]
    for name in filter(None, inputs):
        if not Path(name).is_file():
            fail(f"{name} is missing")

    # Chains
    # A lane copy's chains take the level's scan ports from its index times the lane's chain count.
    chains = read_chains(arguments.chains)
    own_chains = dict(chains)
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
    if arguments.lane:
        module_header(lane_netlist, arguments.lane)

    # Flops off the chains
    # Each level's own flops, and a lane's once for every copy
    accounts = [(arguments.top, netlist, own_chains, arguments.used_spares, 1)]
    if arguments.lane:
        accounts.append((arguments.lane, lane_netlist, lane_chains, arguments.lane_used_spares, len(copies)))
    unaccounted = 0
    for module, text, module_chains, used_file, copies_of in accounts:
        used = read_used_spares(used_file) if used_file else []
        counts, in_use, faults = flops_off_chains(text, module, module_chains, used, arguments.reset_synchronizers)
        each = f" in each of {copies_of} copies" if copies_of > 1 else ""
        named = f" ({', '.join(in_use)})" if in_use else ""
        listing = f", {len(in_use)} used spare flops of {Path(used_file).name}{named}" if used_file else ""
        noun = "fault" if len(faults) == 1 else "faults"
        summary = f" ({len(faults)} {noun}: {', '.join(faults[:4])})" if faults else ""
        print(f"{'FAIL' if faults else 'PASS'}  {module}{each}: {counts['scan']} flops on the chains; off them "
              f"{counts['reset']} reset synchronizers, {counts['free']} free spare flops{listing}{summary}")
        for fault in faults:
            print(f"      {fault}")
        unaccounted += len(faults)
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
    failed += unaccounted
    print(f"scan_shift: {'failed' if failed else 'all passed'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
