#!/usr/bin/env python3
"""ECO plan: the logic of the patched netlist that the released layout lacks.

New cones are copied down to nets that the layout already carries, found by random simulation of
both netlists. The plan is a proposal; the equivalence checks of the finished layout prove it.
"""

import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

# Random patterns per distribution; three distributions (ones at 1/2, 7/8 and 1/8), so that wide
# ANDs and ORs also toggle
PATTERNS = 8192
WIDTH = PATTERNS * 3
MASK = (1 << WIDTH) - 1
# A net is matched by simulation only when both values show up in this share of the patterns.
ACTIVITY = 0.01


# Liberty: direction and function of every pin
def read_liberty(paths):
    cells = {}
    # A group's argument may be a list of strings, as a clock gate's statetable has.
    group = re.compile(r"(\w+)\s*\(\s*([^)]*?)\s*\)\s*\{|\}|(\w+)\s*:\s*\"?([^;\"\n]*)\"?[ \t]*;?")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        stack = []
        for match in group.finditer(text):
            if match.group(1):
                stack.append((match.group(1), match.group(2).strip('" ')))
                if match.group(1) == "cell":
                    cells.setdefault(match.group(2).strip('" '), {})
            elif match.group(0) == "}":
                if stack:
                    stack.pop()
            elif len(stack) >= 2 and stack[-2][0] == "cell" and stack[-1][0] in ("pin", "bus"):
                pins = cells[stack[-2][1]].setdefault(stack[-1][1], {})
                if match.group(3) in ("direction", "function"):
                    pins[match.group(3)] = match.group(4).strip()
    return cells


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z]\w*)\b", r"pins['\1']", expression)
    return compile(f"({expression}) & MASK", "<liberty>", "eval")


# Structural Verilog, as synthesis and the layout tool write it
TOKEN = re.compile(r"\\\S+\s|[A-Za-z_][\w$]*|\d+'[bh][0-9a-fA-FxXzZ]+|\[\s*\d+\s*(?::\s*\d+\s*)?\]|[(){},.;:=]")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    for match in TOKEN.finditer(text):
        word = match.group(0)
        if word.startswith("\\"):
            word = word[1:].strip()
        yield word


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.ports = {}
        self.instances = {}
        self.masters = {}
        with open(path) as stream:
            self.parse(list(tokens(stream.read())))
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        for name, conns in self.instances.items():
            pins = cells.get(self.masters[name], {})
            for pin, nets in conns.items():
                if pin not in pins or "direction" not in pins[pin]:
                    raise SystemExit(f"eco_netlist: no direction for {self.masters[name]}/{pin}")
                for position, net in enumerate(nets):
                    if pins[pin]["direction"] == "output":
                        if net in self.driver:
                            raise SystemExit(f"eco_netlist: {net} has two drivers in {path}")
                        self.driver[net] = (name, pin, position)
                    else:
                        self.loads[net].append((name, pin, position))
        for net, direction in self.ports.items():
            if direction == "input":
                self.driver[net] = ("", net, 0)

    def direction(self, name, pin):
        return self.cells[self.masters[name]][pin]["direction"]

    def parse(self, words):
        position = 0
        widths = {}

        def expand(name, width):
            if width is None:
                return [name]
            high, low = width
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

        while position < len(words):
            word = words[position]
            if word == "module":
                while words[position] != ";":
                    position += 1
                position += 1
                continue
            if word == "endmodule":
                position += 1
                continue
            if word in ("input", "output", "inout", "wire"):
                position += 1
                width = None
                if words[position].startswith("["):
                    high, low = re.findall(r"\d+", words[position])
                    width = (int(high), int(low))
                    position += 1
                while words[position] != ";":
                    if words[position] != ",":
                        widths[words[position]] = width
                        if word != "wire":
                            for bit in expand(words[position], width):
                                self.ports[bit] = word
                    position += 1
                position += 1
                continue
            if word == "assign":
                raise SystemExit(f"eco_netlist: an assign statement in {self.path}")
            master, name = word, words[position + 1]
            position += 2
            if words[position] != "(":
                raise SystemExit(f"eco_netlist: cannot read instance {name} of {master}")
            position += 1
            conns = {}
            while words[position] != ")":
                if words[position] == ",":
                    position += 1
                    continue
                pin = words[position + 1]
                position += 3
                nets = []
                depth = 0
                while True:
                    item = words[position]
                    if item == "{":
                        depth += 1
                    elif item == "}":
                        depth -= 1
                    elif item == ")" and depth == 0:
                        break
                    elif item == ",":
                        pass
                    elif item.startswith("["):
                        nets[-1] = f"{nets[-1]}{item.replace(' ', '')}"
                    elif re.match(r"\d+'b", item):
                        nets.extend(f"1'b{bit}" for bit in item.split("'b")[1])
                    else:
                        nets.append(item)
                    position += 1
                position += 1
                if len(nets) == 1 and widths.get(nets[0]) is not None:
                    nets = expand(nets[0], widths[nets[0]])
                conns[pin] = nets
            position += 2
            self.instances[name] = conns
            self.masters[name] = master


def read_registers(path):
    registers = {}
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if line.startswith("#") or fields[0] == "source" or len(fields) < 5:
                continue
            source, fate, instance, pin, polarity = fields[:5]
            if fate == "kept":
                registers[instance] = (source, pin, polarity)
    return registers


def is_state(master):
    return master.startswith(("DFF", "SDF", "ASYNC", "DHL", "DLL", "ICG", "fakeram")) or master == "rtmr_lane"


class Simulation:
    """Random simulation of one netlist, with leaves shared between netlists by description."""

    leaves = {}

    def __init__(self, netlist, registers):
        self.netlist = netlist
        self.registers = registers
        self.values = {}
        self.leaf_of = {}
        self.functions = {}

    @classmethod
    def leaf_value(cls, description):
        if description not in cls.leaves:
            generator = random.Random(repr(description))

            def draw():
                return generator.getrandbits(PATTERNS)

            half = draw()
            most = draw() | draw() | draw()
            few = draw() & draw() & draw()
            cls.leaves[description] = half | (most << PATTERNS) | (few << (2 * PATTERNS))
        return cls.leaves[description]

    def leaf(self, net):
        """The description of a net that the simulation takes as an input, or None for logic."""
        if net.startswith("1'b"):
            return ("constant", net)
        driver = self.netlist.driver.get(net)
        if driver is None:
            return ("undriven", net)
        name, pin, position = driver
        if name == "":
            return ("port", pin)
        master = self.netlist.masters[name]
        if is_state(master):
            if name in self.registers:
                source, _, polarity = self.registers[name]
                return ("register", source, pin, polarity)
            return ("cell", name, pin, position)
        return None

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            description = self.leaf(current)
            if description is not None:
                self.leaf_of[current] = description
                if description[0] == "constant":
                    self.values[current] = MASK if description[1] == "1'b1" else 0
                else:
                    self.values[current] = self.leaf_value(description)
                stack.pop()
                continue
            name, pin, _ = self.netlist.driver[current]
            conns = self.netlist.instances[name]
            pending = [conns[p][0] for p in conns
                       if self.netlist.direction(name, p) == "input" and conns[p][0] not in self.values]
            if pending:
                stack.extend(pending)
                continue
            master = self.netlist.masters[name]
            key = (master, pin)
            if key not in self.functions:
                text = self.netlist.cells[master][pin].get("function")
                if text is None:
                    raise SystemExit(f"eco_netlist: {master}/{pin} has no function")
                self.functions[key] = compile_function(text)
            pins = {p: self.values[conns[p][0]] for p in conns if self.netlist.direction(name, p) == "input"}
            self.values[current] = eval(self.functions[key], {"MASK": MASK, "pins": pins})
            stack.pop()
        return self.values[net]


def active(value):
    ones = bin(value).count("1")
    return ACTIVITY * WIDTH <= ones <= (1 - ACTIVITY) * WIDTH


def support(netlist, net):
    """Leaf nets behind a net, through logic only."""
    seen = set()
    leaves = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        driver = netlist.driver.get(current)
        if driver is None or driver[0] == "" or is_state(netlist.masters[driver[0]]):
            leaves.add(current)
            continue
        conns = netlist.instances[driver[0]]
        stack.extend(conns[p][0] for p in conns if netlist.direction(driver[0], p) == "input")
    return leaves


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="the released synthesized netlist")
    parser.add_argument("--released-registers", required=True)
    parser.add_argument("--patched", required=True, help="the patched synthesized netlist")
    parser.add_argument("--patched-registers", required=True)
    parser.add_argument("--layout", required=True, help="the released routed netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    released = Netlist(args.released, cells)
    patched = Netlist(args.patched, cells)
    layout = Netlist(args.layout, cells)
    released_registers = read_registers(args.released_registers)
    patched_registers = read_registers(args.patched_registers)
    released_simulation = Simulation(released, released_registers)
    patched_simulation = Simulation(patched, patched_registers)

    # Registers: paired by RTL name, or new
    released_by_source = {source: name for name, (source, _, _) in released_registers.items()}
    gone = sorted(set(released_by_source) - {source for source, _, _ in patched_registers.values()})
    if gone:
        raise SystemExit(f"eco_netlist: registers without a twin in the patched netlist: {gone[:5]}")
    new_registers = sorted(name for name, (source, _, _) in patched_registers.items()
                           if source not in released_by_source)
    new_outputs = {net for name in new_registers for pin, nets in patched.instances[name].items()
                   if patched.direction(name, pin) == "output" for net in nets}

    # Changed registers: an input reaches a new register, or simulates differently
    changed = []
    reasons = {}
    for name, (source, _, _) in sorted(patched_registers.items()):
        if source not in released_by_source:
            continue
        old = released_by_source[source]
        for pin, nets in patched.instances[name].items():
            if patched.direction(name, pin) != "input":
                continue
            old_net = released.instances[old][pin][0]
            if support(patched, nets[0]) & new_outputs:
                reasons[(old, pin)] = "reaches an added register"
            elif patched_simulation.value(nets[0]) != released_simulation.value(old_net):
                reasons[(old, pin)] = "simulates differently"
            else:
                continue
            changed.append((name, old, pin))

    # Macro inputs and output ports must not change: the ECO is the column's own logic.
    for name, conns in patched.instances.items():
        master = patched.masters[name]
        if not (master.startswith("fakeram") or master == "rtmr_lane"):
            continue
        for pin, nets in conns.items():
            if patched.direction(name, pin) != "input":
                continue
            for position, net in enumerate(nets):
                if patched_simulation.value(net) != released_simulation.value(released.instances[name][pin][position]):
                    raise SystemExit(f"eco_netlist: input {name}/{pin}[{position}] of a macro simulates differently")
    for port, direction in patched.ports.items():
        if direction == "output" and patched_simulation.value(port) != released_simulation.value(port):
            raise SystemExit(f"eco_netlist: output port {port} simulates differently")

    # Released nets that the layout still drives from their own cell, by simulated value
    by_value = {}
    for net, driver in released.driver.items():
        if driver[0] == "" or net not in layout.driver:
            continue
        if layout.driver[net][:2] != driver[:2]:
            continue
        if is_state(released.masters[driver[0]]):
            continue
        value = released_simulation.value(net)
        if active(value):
            by_value.setdefault(value, net)

    # Cones to copy, from the changed inputs back to nets that the layout carries
    new_cells = {}
    new_nets = {}
    reused = {}

    def register_net(name, pin):
        return f"{args.prefix}{name}_{pin}".replace(".", "_").replace("$", "_").replace("[", "_").replace("]", "_")

    def layout_net(net):
        value = patched_simulation.value(net)
        leaf = patched_simulation.leaf_of.get(net)
        if leaf is not None:
            if leaf[0] == "constant":
                return net
            if leaf[0] == "port":
                # Every input port of the layout meets one buffer first, and new loads go behind it.
                for name, pin, _ in layout.loads.get(leaf[1], []):
                    if layout.masters[name].startswith("BUF"):
                        behind = [nets[0] for other, nets in layout.instances[name].items()
                                  if layout.direction(name, other) == "output"][0]
                        reused[net] = behind
                        return behind
                raise SystemExit(f"eco_netlist: input port {leaf[1]} has no buffer in the layout")
            if leaf[0] == "register" and leaf[1] in released_by_source:
                old = released_by_source[leaf[1]]
                old_net = released.instances[old][leaf[2]][0]
                if layout.driver.get(old_net, ("",))[0] != old:
                    raise SystemExit(f"eco_netlist: the layout's {old} no longer drives {old_net}")
                reused[net] = old_net
                return old_net
            if leaf[0] == "register":
                name = patched.driver[net][0]
                return new_nets.setdefault(net, register_net(name, leaf[2]))
            name, pin, position = patched.driver[net]
            old_net = released.instances[name][pin][position]
            if layout.driver.get(old_net, ("",))[0] != name:
                raise SystemExit(f"eco_netlist: the layout's {name} no longer drives {old_net}")
            reused[net] = old_net
            return old_net
        if active(value) and value in by_value:
            reused[net] = by_value[value]
            return by_value[value]
        name = patched.driver[net][0]
        if name not in new_cells:
            new_cells[name] = None
            conns = {}
            for pin, nets in patched.instances[name].items():
                if patched.direction(name, pin) == "input":
                    conns[pin] = [layout_net(item) for item in nets]
                else:
                    conns[pin] = [new_nets.setdefault(item, args.prefix + "n" + item.strip("_")) for item in nets]
            new_cells[name] = conns
        return new_nets[net]

    moves = []
    for name, old, pin in changed:
        moves.append((old, pin, layout_net(patched.instances[name][pin][0])))
    additions = []
    for name in new_registers:
        conns = {}
        for pin, nets in patched.instances[name].items():
            if patched.direction(name, pin) == "input":
                if pin != "CLK":
                    conns[pin] = layout_net(nets[0])
            else:
                conns[pin] = new_nets.setdefault(nets[0], register_net(name, pin))
        additions.append((name, patched.masters[name], conns))

    # The clock of each new register: a released register whose clock net simulates alike, and
    # whose clock tree leaf it then shares
    clock_twins = {}
    for name, master, conns in additions:
        value = patched_simulation.value(patched.instances[name]["CLK"][0])
        twin = None
        for other in sorted(released_registers):
            if released_simulation.value(released.instances[other]["CLK"][0]) == value:
                twin = other
                break
        if twin is None:
            raise SystemExit(f"eco_netlist: no released register shares the clock of {name}")
        clock_twins[name] = twin

    # Released cells that only the old cones used are found in the layout, after the moves.
    with open(args.tcl, "w") as out:
        out.write("# Generated by eco/eco_netlist.py from the released and patched netlists; do not edit.\n")
        out.write("# cells: name master {pin net ...}\n")
        out.write("set eco_cells {\n")
        for name, conns in sorted(new_cells.items()):
            pins = " ".join(f"{pin} {{{nets[0]}}}" for pin, nets in sorted(conns.items()))
            out.write(f"    {{{args.prefix}{name.strip('_')} {patched.masters[name]} {{{pins}}}}}\n")
        out.write("}\n")
        out.write("# added registers: name master {pin net ...} register-whose-clock-leaf-it-takes\n")
        out.write("set eco_registers {\n")
        for name, master, conns in additions:
            pins = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(conns.items()))
            out.write(f"    {{{{{name}}} {master} {{{pins}}} {{{clock_twins[name]}}}}}\n")
        out.write("}\n")
        out.write("# moved register inputs: register pin net\n")
        out.write("set eco_moves {\n")
        for old, pin, net in moves:
            out.write(f"    {{{{{old}}} {pin} {{{net}}}}}\n")
        out.write("}\n")

    with open(args.report, "w") as out:
        out.write(f"registers added: {len(additions)}\n")
        for name, master, _ in additions:
            out.write(f"  {name} ({master}), on the clock leaf of {clock_twins[name]}\n")
        out.write(f"register inputs moved to new logic: {len(moves)}\n")
        for old, pin, net in moves:
            out.write(f"  {old}/{pin} <- {net} ({reasons[(old, pin)]})\n")
        out.write(f"cells copied from the patched netlist: {len(new_cells)}\n")
        counts = defaultdict(int)
        for name in new_cells:
            counts[patched.masters[name]] += 1
        for master, count in sorted(counts.items()):
            out.write(f"  {count:4d} {master}\n")
        out.write(f"layout nets that the new cones start from: {len(set(reused.values()))}\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    sys.exit(main())
