"""Cells that layout adds after synthesis, by family, master and flavour, and each delay cell by
the path it sits on and the hold check that calls for it.

usage: classify_cells.py FOLDER LEVEL SYNTH_NETLIST MARGIN_PS REPORT [LAYOUT]

FOLDER holds LEVEL.graph.txt and LEVEL.MODE.CORNER.txt from classify_view.tcl. A delay cell is
called for by the mode and corner whose hold slack at its load, less the delay of the delay cells
between the load and the nearest other cell, is lowest; where that is still MARGIN_PS or more, no
check calls for it. The estimate of cells needed counts, for each load, the delay cells nearest
to it whose delay makes up what its slack lacks of the margin. Spare cells (named spare_*) are
neither delay cells nor buffers of any repair, so they are counted apart as the family spare,
tie cells included. Their count must equal that of the islands in spares.txt, which the flow
writes beside FOLDER.
"""
import collections
import math
import re
import sys
from pathlib import Path

folder, level, synth_netlist, margin, report_path = sys.argv[1:6]
layout = sys.argv[6] if len(sys.argv) > 6 else f"{level}'s final layout"
margin = float(margin)
views = ["func.slow", "func.fast", "shift.slow", "shift.fast"]

insts = {}
nets = {}
pin_net = {}
for line in open(f"{folder}/{level}.graph.txt"):
    fields = line.rstrip("\n").split("\t")
    if fields[0] == "inst":
        insts[fields[1]] = (fields[2], fields[3] == "1", fields[4])
        continue
    terms = []
    for term in (fields[3].split(" ") if len(fields) > 3 and fields[3] else []):
        name, direction = term.rsplit(":", 1)
        terms.append((name, direction))
        if not direction.startswith("port"):
            pin_net[name] = fields[1]
    nets[fields[1]] = terms

delays = {view: {} for view in views}
slacks = {view: {} for view in views}
for view in views:
    for line in open(f"{folder}/{level}.{view}.txt"):
        kind, name, value = line.rstrip("\n").split("\t")
        if kind == "delay":
            delays[view][name] = float(value)
        else:
            slacks[view][name] = None if value == "none" else float(value)
    if not slacks[view]:
        sys.exit(f"classify: {level}.{view}.txt has no slack lines")


def master(inst):
    return insts[inst][0] if inst in insts else ""


def buffer_like(inst):
    return re.match(r"(HB|BUF)", master(inst)) is not None


def split_pin(name):
    return name.rsplit("/", 1)


def driver(net):
    for name, direction in nets.get(net, []):
        if direction in ("out", "port_input"):
            return name, direction
    return None, None


def source(inst):
    """First driver behind a buffer that is not itself a buffer, or the input port"""
    for _ in range(1000):
        name, direction = driver(pin_net.get(inst + "/A"))
        if name is None:
            return "undriven"
        if direction == "port_input":
            return "port:" + name
        cell = split_pin(name)[0]
        if not buffer_like(cell):
            return name
        inst = cell
    return "loop"


def loads(inst):
    """Loads below a buffer, each with the buffers on the way"""
    found = []
    stack = [(inst, [inst])]
    while stack:
        cell, path = stack.pop()
        for name, direction in nets.get(pin_net.get(cell + "/Y"), []):
            if direction == "port_output":
                found.append(("port:" + name, path))
            elif direction == "in":
                load = split_pin(name)[0]
                if buffer_like(load):
                    stack.append((load, path + [load]))
                else:
                    found.append((name, path))
    return found


def clock_root(inst):
    pin = inst + "/CLK"
    for _ in range(64):
        name, direction = driver(pin_net.get(pin))
        if name is None:
            return "none"
        if direction == "port_input":
            return name
        cell = split_pin(name)[0]
        kind = master(cell)
        if re.match(r"(HB|BUF|INV)", kind):
            pin = cell + "/A"
        elif kind.startswith("ICG"):
            pin = cell + "/CLK"
        else:
            return cell
    return "none"


def path_class(load, start):
    """Class of the path from a buffer's source to one of its loads"""
    port = start[5:] if start.startswith("port:") else ""
    if load.startswith("port:"):
        return "scan output port" if load[5:].startswith("scan_out") else "output port"
    inst, pin = split_pin(load)
    kind = master(inst)
    block = insts.get(inst, ("", False, ""))[2] == "BLOCK"
    if port and ("rst" in port or port == "hresetn"):
        return "reset input"
    if port.startswith("scan_in"):
        return "scan input port"
    if block and kind.startswith("fakeram"):
        return "SRAM pin"
    if block:
        if re.match(r"(us|ds)_rx_", port):
            return "PHY receive input to a lane"
        if port:
            return "input port to a lane"
        return "lane pin"
    if pin == "SI":
        return "scan"
    if pin == "SE":
        return "scan enable"
    if port:
        return "input port"
    if "reset_sync" in inst:
        return "reset"
    start_inst = split_pin(start)[0] if "/" in start else ""
    if insts.get(start_inst, ("", False, ""))[2] == "BLOCK":
        return "SRAM or lane output"
    if insts.get(inst, ("", False, ""))[1] and pin == "D":
        if insts.get(start_inst, ("", False, ""))[1]:
            return "same domain" if clock_root(start_inst) == clock_root(inst) else "between domains"
        return "register, through logic"
    return "logic input"


def is_clock(found):
    for load, _ in found:
        if load.startswith("port:"):
            continue
        pin = split_pin(load)[1]
        if pin in ("CLK", "clk", "GCLK") or pin.endswith("_clk"):
            return True
    return False


def flavour(kind):
    return kind.rsplit("_", 1)[-1] if "_ASAP7_75t_" in kind else "-"


synthesized = collections.Counter()
for line in open(synth_netlist):
    match = re.match(r"\s*([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+)\s", line)
    if match:
        synthesized[match.group(1)] += 1

families = collections.Counter()
masters = collections.Counter()
by_class = collections.Counter()
by_check = collections.Counter()
by_class_check = collections.Counter()
by_step = collections.Counter()
needed = set()
rows = []
spares = collections.Counter()
for inst, (kind, sequential, kind_type) in sorted(insts.items()):
    if inst.startswith("spare_"):
        spares[kind] += 1
        continue
    if not re.match(r"(HB|BUF)", kind):
        continue
    found = loads(inst)
    family = "delay" if kind.startswith("HB") else ("clock buffer" if is_clock(found) else "buffer")
    families[(family, flavour(kind))] += 1
    masters[(family, kind)] += 1
    if family != "delay":
        continue
    start = source(inst)
    classes = collections.Counter()
    worst = None
    for load, path in found:
        classes[path_class(load, start)] += 1
        for view in views:
            slack = slacks[view].get(load)
            if slack is None:
                continue
            cells = [cell for cell in path if master(cell).startswith("HB")]
            chain = sum(delays[view].get(cell, 0.0) for cell in cells)
            without = slack - chain
            if worst is None or without < worst[0]:
                worst = (without, view, load, cells)
    kind_of_path = classes.most_common(1)[0][0] if classes else "no load"
    if worst is None:
        check = "no hold check"
    elif worst[0] < margin:
        check = worst[1]
        lacking = margin - worst[0]
        for cell in reversed(worst[3]):
            if lacking <= 0:
                break
            needed.add(cell)
            lacking -= delays[worst[1]].get(cell, 0.0)
    else:
        check = "none"
    prefix = re.sub(r"[0-9_]+$", "", inst)
    step = {"input": "port buffer", "output": "port buffer", "rebuffer": "setup repair",
            "split": "setup repair", "load_slew": "slew and load repair", "max_length": "wire length repair",
            "wire": "wire length repair", "hold": "hold repair"}.get(prefix, "named cell" if inst.endswith("_delay") else "other")
    by_step[(step, check != "none")] += 1
    by_class[kind_of_path] += 1
    by_check[check] += 1
    by_class_check[(kind_of_path, check)] += 1
    rows.append((inst, kind, start, kind_of_path, check, "" if worst is None else "%.1f" % worst[0],
                 "" if worst is None else worst[2]))

# Spares against the islands that the flow placed
islands_file = Path(folder).parent / "spares.txt"
if not islands_file.is_file():
    sys.exit(f"FAIL  {level}: no {islands_file} to count the spares against")
rows_of_islands = [line.split("\t") for line in islands_file.read_text().splitlines()[1:] if line.strip()]
if not rows_of_islands or any(len(row) != 9 or not row[8].isdigit() for row in rows_of_islands):
    sys.exit(f"FAIL  {level}: {islands_file} is no list of islands")
island_cells = sum(int(row[8]) for row in rows_of_islands)
verdict = "PASS" if sum(spares.values()) == island_cells else "FAIL"
print(f"{verdict}  {level}: {sum(spares.values())} spare cells in the graph, {island_cells} in the "
      f"{len(rows_of_islands)} islands of {islands_file}")
if verdict == "FAIL":
    sys.exit(1)

with open(report_path, "w") as report:
    report.write(f"# generated by flow/classify_cells.py from {layout}, sign-off views\n")
    report.write(f"# margin {margin:g} ps; views {' '.join(views)}\n\n")
    report.write("family\tflavour\tcells\n")
    for (family, vt), count in sorted(families.items()):
        report.write(f"{family}\t{vt}\t{count}\n")
    for vt in sorted({flavour(kind) for kind in spares}):
        report.write(f"spare\t{vt}\t{sum(c for k, c in spares.items() if flavour(k) == vt)}\n")
    total = {family: sum(c for (f, v), c in families.items() if f == family) for family in ("delay", "buffer", "clock buffer")}
    synth_total = {"delay": sum(c for k, c in synthesized.items() if k.startswith("HB")),
                   "buffer": sum(c for k, c in synthesized.items() if k.startswith("BUF"))}
    report.write("\nfamily\tafter_synthesis\tfinal\n")
    report.write(f"delay\t{synth_total['delay']}\t{total['delay']}\n")
    report.write(f"buffer, clock buffer\t{synth_total['buffer']}\t{total['buffer'] + total['clock buffer']}\n")
    report.write(f"spare\t0\t{sum(spares.values())}\n")
    report.write(f"\nfamily\tmaster\tcells\n")
    for (family, kind), count in sorted(masters.items()):
        report.write(f"{family}\t{kind}\t{count}\n")
    for kind, count in sorted(spares.items()):
        report.write(f"spare\t{kind}\t{count}\n")
    report.write("\ndelay cells by the step that inserted them\tcalled for\tnot called for\n")
    for step in sorted({step for step, _ in by_step}):
        report.write(f"{step}\t{by_step[(step, True)]}\t{by_step[(step, False)]}\n")
    report.write("\ndelay cells by path\tcells\n")
    for key, count in by_class.most_common():
        report.write(f"{key}\t{count}\n")
    report.write("\ndelay cells by the check that calls for them\tcells\n")
    for key, count in by_check.most_common():
        report.write(f"{key}\t{count}\n")
    report.write("\npath\tcheck\tcells\n")
    for (kind_of_path, check), count in sorted(by_class_check.items(), key=lambda item: -item[1]):
        report.write(f"{kind_of_path}\t{check}\t{count}\n")
    report.write(f"\ndelay cells that the checks need, estimated\t{len(needed)}\n")
with open(report_path.replace(".txt", ".tsv"), "w") as table:
    table.write("cell\tmaster\tsource\tpath\tcheck\tslack_without_delay_cells_ps\tload\n")
    for row in rows:
        table.write("\t".join(row) + "\n")
