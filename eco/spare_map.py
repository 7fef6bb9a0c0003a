#!/usr/bin/env python3
"""Metal-only ECO: the planned logic, mapped onto the spare cells of the released layout.

cone    writes the plan's new logic as one module, with the layout nets it reads as inputs and the
        nets it must drive as outputs, for synthesis onto the spare classes alone.
assign  takes the mapped module and gives each of its cells, and each added register, a free spare
        of its class, nearest to the pins that it joins; writes the edit list and the used list.
"""

import argparse
import math
import re
import sys
from collections import defaultdict

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from eco_netlist import is_state, read_liberty, tokens  # noqa: E402


# Classes that stand in for a scarce one: its pins, joined onto the other's inputs
OA222 = "OA222x2_ASAP7_75t_R"
EQUIVALENTS = {
    "NOR2xp33_ASAP7_75t_R": [("OAI22xp33_ASAP7_75t_R", {"A1": "A", "A2": "B", "B1": "A", "B2": "B", "Y": "Y"})],
    "NAND2xp33_ASAP7_75t_R": [("OAI22xp33_ASAP7_75t_R", {"A1": "A", "A2": "A", "B1": "B", "B2": "B", "Y": "Y"})],
    "OR2x2_ASAP7_75t_R": [(OA222, {"A1": "A", "A2": "B", "B1": "A", "B2": "B", "C1": "A", "C2": "B", "Y": "Y"})],
    "AND2x2_ASAP7_75t_R": [(OA222, {"A1": "A", "A2": "A", "B1": "B", "B2": "B", "C1": "B", "C2": "B", "Y": "Y"})],
    "AND3x1_ASAP7_75t_R": [(OA222, {"A1": "A", "A2": "A", "B1": "B", "B2": "B", "C1": "C", "C2": "C", "Y": "Y"})],
    "AO21x1_ASAP7_75t_R": [(OA222, {"A1": "A1", "A2": "B", "B1": "A2", "B2": "B", "C1": "A2", "C2": "B", "Y": "Y"})],
}


# Tcl lists of the plan, as eco_netlist.py writes them
def tcl_list(text):
    items = []
    depth = 0
    word = ""
    for char in text:
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
            else:
                items.append(word)
                word = ""
        elif char.isspace() and not depth:
            if word:
                items.append(word)
                word = ""
        else:
            word += char
    if word:
        items.append(word)
    return items


def read_plan(path):
    text = open(path).read()
    plan = {}
    for name in ("eco_cells", "eco_registers", "eco_moves"):
        match = re.search(r"set %s \{\n(.*?)\n\}" % name, text, re.S)
        plan[name] = [tcl_list(line.strip())[0:] for line in match.group(1).splitlines() if line.strip()] if match else []
    cells = []
    for item in plan["eco_cells"]:
        name, master, pins = tcl_list(item[0]) if len(item) == 1 else item
        pairs = tcl_list(pins)
        cells.append((name, master, dict(zip(pairs[0::2], pairs[1::2]))))
    registers = []
    for item in plan["eco_registers"]:
        name, master, pins, twin = tcl_list(item[0]) if len(item) == 1 else item
        pairs = tcl_list(pins)
        registers.append((name, master, dict(zip(pairs[0::2], pairs[1::2])), twin))
    moves = []
    for item in plan["eco_moves"]:
        register, pin, net = tcl_list(item[0]) if len(item) == 1 else item
        moves.append((register, pin, net))
    return cells, registers, moves


# The released layout, from its DEF: cells with their places, and nets with their pins and the
# layers that their wires use
def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    section = text[text.index("\nCOMPONENTS "):text.index("END COMPONENTS")]
    for match in re.finditer(r"\n\s*- (\S+) (\S+)(.*?);", section, re.S):
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", match.group(3))
        name = match.group(1).replace("\\", "")
        components[name] = (match.group(2), (int(place.group(1)) / units, int(place.group(2)) / units) if place else None)
    nets = {}
    section = text[text.index("\nNETS "):text.index("END NETS")]
    for entry in re.split(r"\n    - ", section)[1:]:
        head = entry.split("+", 1)[0]
        name = head.split()[0].replace("\\", "")
        pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
        layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", entry))
        layers |= {"V%s" % via[3] for via in re.findall(r"\bVIA\d\d\b", entry)}
        nets[name] = (pins, layers)
    return components, nets


def held(layers, held_layers):
    return bool(layers & held_layers)


def verilog_name(net):
    return "\\" + net + " "


def cone(args):
    cells, registers, moves = read_plan(args.plan)
    library = read_liberty(args.liberty)
    components, nets = read_def(args.layout)
    held_layers = set(args.held_layers)

    # Outputs of the planned logic: what the moved register pins and the added registers read
    outputs = sorted({net for _, _, net in moves} | {pins["D"] for _, _, pins, _ in registers})
    driven = {pins[pin] for _, master, pins in cells for pin in pins
              if library[master][pin].get("direction") == "output"}
    read = {pins[pin] for _, master, pins in cells for pin in pins
            if library[master][pin].get("direction") == "input"}
    register_outputs = {pins["QN"] for _, _, pins, _ in registers}
    inputs = sorted((read | set(outputs)) - driven)
    missing = [net for net in inputs if net not in nets and net not in register_outputs]
    if missing:
        raise SystemExit(f"spare_map: nets of the plan that the layout lacks: {missing}")

    # Drivers of the layout's nets
    drivers = {}
    for name, (pins, _) in nets.items():
        for inst, pin in pins:
            master = components.get(inst, ("",))[0]
            if library.get(master, {}).get(pin, {}).get("direction") == "output":
                drivers[name] = (inst, pin, master)

    # Layout nets that the new logic may read as they are: no wire on a held layer, since a net
    # that gains loads is routed again, and no output port's buffer among its loads, since those
    # paths keep 30% of the period and the spares stand tens of microns away. Any other net is
    # read through the inverter or buffer that already loads it, or else its driver's logic joins
    # the new logic, back to nets that may be read.
    def port_net(net):
        return any(inst == "PIN" for inst, _ in nets.get(net, ([], set()))[0])

    outputs_of = defaultdict(list)
    for name, (inst, pin, master) in drivers.items():
        outputs_of[inst].append(name)

    def port_bound(net):
        return any(port_net(other) for inst, pin in nets[net][0] if pin == "A"
                   and re.match(r"(INV|BUF)", components.get(inst, ("",))[0]) for other in outputs_of[inst])

    def readable(net, relaxed=False):
        if net in register_outputs:
            return True
        if net not in drivers or held(nets[net][1], held_layers):
            return False
        return relaxed or not (port_bound(net) or re.search(r"x[pP]\d", drivers[net][2]))

    # A register's output is read, where it can be, through an inverter or buffer that already
    # loads it, so that the register's own paths keep their load.
    def registered(net):
        return net in drivers and is_state(drivers[net][2])

    def strength(master):
        match = re.search(r"x(\d+)", master.split("_")[0])
        return int(match.group(1)) if match and "xp" not in master.split("_")[0] else 0

    def substitute(net, relaxed, least=0):
        for inst, pin in nets[net][0]:
            master = components.get(inst, ("",))[0]
            if pin != "A" or not re.match(r"(INV|BUF)", master) or strength(master) < least:
                continue
            for other in outputs_of[inst]:
                if readable(other, relaxed):
                    return (other, master.startswith("INV"))
        return None

    substitutes = {}
    pulled = {}
    pending = [net for net in inputs]
    while pending:
        net = pending.pop()
        if net in substitutes or net in pulled or (readable(net) and not registered(net)):
            continue
        found = substitute(net, False)
        if found:
            substitutes[net] = found
            continue
        if net not in drivers:
            raise SystemExit(f"spare_map: {net} has no driver in the layout")
        inst, pin, master = drivers[net]

        # A register's output, or another net whose driver's logic can't join, is read as it is
        # or through its inverter, even with a port's buffer or a weak driver among them.
        # A register's output is read through an inverter of twice its strength or more that
        # already loads it, even one that drives a port's buffer, since the register itself
        # drives the port's path and its extra load costs that path more.
        if is_state(master) or "function" not in library[master][pin]:
            found = substitute(net, True, least=2) if is_state(master) else None
            if found:
                substitutes[net] = found
                continue
            if readable(net):
                continue
            found = substitute(net, True)
            if found:
                substitutes[net] = found
            elif not readable(net, True):
                raise SystemExit(f"spare_map: {net}, from {inst} ({master}), has wire on the held layers")
            continue
        connections = {other: pin_name for pin_name, other in
                       [(p, n) for n, (ps, _) in nets.items() for i, p in ps if i == inst]}
        pulled[net] = (inst, master, {pin_name: net_name for net_name, pin_name in connections.items()})
        pending.extend(pulled[net][2][p] for p in pulled[net][2]
                       if library[master][p].get("direction") == "input")

    # A register input whose net has wire on the held layers keeps that net and its driver: the
    # driver's inputs move to the new logic instead. A setting names the inputs that take the new
    # value, the others staying, where the stayed inputs are known to let it through (the
    # equivalence checks prove the result); otherwise a gate that gives its inputs' value when
    # they are equal (AND, OR, AO, OA) passes it on, and an inverting one the complement.
    def pin_net(inst, pin):
        for name, (pins, _) in nets.items():
            if (inst, pin) in pins:
                return name
        return None

    moved = []
    complements = {}
    for register, pin, net in moves:
        old = pin_net(register, pin)
        if old is None or not held(nets[old][1], held_layers):
            moved.append((register, pin, net))
            continue
        inst, output, master = drivers[old]
        pins = sorted(other for other, attributes in library[master].items() if attributes.get("direction") == "input")
        fixed = {other for other in pins if pin_net(inst, other) and held(nets[pin_net(inst, other)][1], held_layers)}
        if inst in args.driver_inputs:
            for other in args.driver_inputs[inst]:
                if other in fixed:
                    raise SystemExit(f"spare_map: {inst}/{other} reads a net with wire on the held layers")
                moved.append((inst, other, net))
            continue
        if fixed:
            raise SystemExit(f"spare_map: {inst} ({master}) drives {old} and reads held nets on {sorted(fixed)}")
        function = library[master][output]["function"]
        expression = function.replace("!", " not ").replace("*", " and ").replace("+", " or ")
        values = [eval(re.sub(r"\b([A-Za-z]\w*)\b", lambda m: str(value) if m.group(1) in pins else m.group(1), expression))
                  for value in (0, 1)]
        if values == [0, 1]:
            source = net
        elif values == [1, 0]:
            source = complements.setdefault(net, net + "_n")
        else:
            raise SystemExit(f"spare_map: {inst} ({master}) can pass on no single input")
        for other in pins:
            moved.append((inst, other, source))
    outputs = sorted(set(outputs) | set(complements.values()))
    with open(args.moves, "w") as out:
        out.write("# Generated by eco/spare_map.py from the ECO plan and the released layout; do not edit.\n")
        for inst, pin, net in moved:
            out.write(f"{inst}\t{pin}\t{net}\n")

    leaves = set()
    for net in inputs:
        stack = [net]
        while stack:
            current = stack.pop()
            if current in substitutes:
                leaves.add(substitutes[current][0])
            elif current in pulled:
                inst, master, pins = pulled[current]
                stack.extend(pins[p] for p in pins if library[master][p].get("direction") == "input")
            else:
                leaves.add(current)
    ports = sorted(leaves)
    with open(args.verilog, "w") as out:
        out.write("// Generated by eco/spare_map.py from the ECO plan; do not edit.\n")
        out.write("module eco_cone (\n")
        out.write(",\n".join([f"    input  {verilog_name(net)}" for net in ports] +
                             [f"    output {verilog_name(net)}" for net in outputs]))
        out.write("\n);\n")
        wires = (driven | set(substitutes) | set(pulled)) - set(outputs)
        for net in sorted(wires):
            out.write(f"    wire {verilog_name(net)};\n")
        for net, (other, inverted) in sorted(substitutes.items()):
            out.write(f"    assign {verilog_name(net)} = {'~' if inverted else ''}{verilog_name(other)};\n")
        for net, (inst, master, pins) in sorted(pulled.items()):
            pin = [p for p in pins if pins[p] == net and library[master][p].get("direction") == "output"][0]
            expression = library[master][pin]["function"].replace("!", "~").replace("*", "&").replace("+", "|")
            expression = re.sub(r"\b([A-Za-z]\w*)\b", lambda m: verilog_name(pins[m.group(1)]), expression)
            out.write(f"    assign {verilog_name(net)} = {expression};  // {inst} {master}, of the layout\n")
        for net, complement in sorted(complements.items()):
            out.write(f"    assign {verilog_name(complement)} = ~{verilog_name(net)};\n")
        for name, master, pins in cells:
            for pin, net in pins.items():
                if library[master][pin].get("direction") != "output":
                    continue
                function = library[master][pin]["function"]
                expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
                expression = re.sub(r"\b([A-Za-z]\w*)\b", lambda m: verilog_name(pins[m.group(1)]), expression)
                out.write(f"    assign {verilog_name(net)} = {expression};  // {name} {master}\n")
        out.write("endmodule\n")
    with open(args.report, "w") as out:
        out.write(f"inputs {len(ports)}, outputs {len(outputs)}, planned cells {len(cells)}\n")
        for net, (inst, master, _) in sorted(pulled.items()):
            out.write(f"logic of the layout joins the new logic: {net} from {inst} ({master})\n")
        for net, (other, inverted) in sorted(substitutes.items()):
            out.write(f"read through {'inverter' if inverted else 'buffer'}: {net} as {other}\n")
        for net in inputs:
            if net not in substitutes and net in nets and held(nets[net][1], held_layers):
                out.write(f"input with wires on held layers: {net}\n")
        for inst, pin, net in moved:
            out.write(f"moved input: {inst}/{pin} to {net}\n")
    print(open(args.report).read(), end="")


# The mapped module: cells with their masters and pin nets
def read_mapped(path):
    words = list(tokens(open(path).read()))
    cells = []
    assigns = []
    index = 0
    while index < len(words):
        word = words[index]
        if word == "assign":
            end = words.index(";", index)
            assigns.append(words[index + 1:end])
            index = end + 1
            continue
        if word in ("module", "input", "output", "wire", "endmodule") or not re.match(r"[A-Z]", word):
            index += 1
            continue
        master, name = word, words[index + 1]
        if words[index + 2] != "(":
            index += 1
            continue
        end = words.index(";", index)
        body = words[index + 3:end]
        pins = {}
        position = 0
        while position < len(body):
            if body[position] == ".":
                pin = body[position + 1]
                net = body[position + 3]
                pins[pin] = net
                position += 5
            else:
                position += 1
        cells.append((name, master, pins))
        index = end + 1
    return cells, assigns


def assign(args):
    _, registers, _ = read_plan(args.plan)
    moves = [line.rstrip("\n").split("\t") for line in open(args.moves) if not line.startswith("#")]
    library = read_liberty(args.liberty)
    components, nets = read_def(args.layout)
    held_layers = set(args.held_layers)
    mapped, assigns = read_mapped(args.mapped)
    if assigns:
        raise SystemExit(f"spare_map: the mapped module joins nets by assign: {assigns[:3]}")

    # Nets inside the mapped module take the ECO's prefix, apart from the layout's names.
    outer = set(nets) | {net for _, _, pins, _ in registers for net in pins.values()} | {net for _, _, net in moves}
    mapped = [(name, master, {pin: net if net in outer else args.prefix + "m" + net.strip("_") for pin, net in pins.items()})
              for name, master, pins in mapped]

    # Free spares, by master, with their places and islands
    free = defaultdict(list)
    for name, (master, place) in components.items():
        match = re.match(r"(spare_.+_\d+)_([a-z0-9]+)_(\d+)$", name)
        if match and match.group(2) != "tielo" and (not args.reach or re.match(args.reach, match.group(1))):
            free[master].append((name, match.group(1), match.group(2), place))

    # Classes that the islands in reach hold too few of (or, with swap_scarce, any class that an
    # island holds two or fewer of) take a class that they hold more of, with inputs joined: a
    # NOR2 is an OAI22 with each input on both of its ORs. The islands nearest the logic then
    # serve more of it.
    demand = defaultdict(int)
    for _, master, _ in mapped:
        demand[master] += 1
    swapped = []
    for index, (name, master, pins) in enumerate(mapped):
        if master not in EQUIVALENTS or (not args.swap_scarce and demand[master] <= len(free.get(master, []))):
            continue
        for target, wiring in EQUIVALENTS[master]:
            if demand[target] < len(free.get(target, [])):
                mapped[index] = (name, target, {new_pin: pins[old_pin] for new_pin, old_pin in wiring.items()})
                demand[master] -= 1
                demand[target] += 1
                swapped.append(f"{name}: {master} as {target}")
                break
    for line in swapped:
        print(f"class swapped: {line}")

    # Places of the layout's pins on each net
    def net_places(net):
        if net not in nets:
            return []
        return [components[inst][1] for inst, _ in nets[net][0] if inst in components and components[inst][1]]

    # Each cell to place: mapped gates, then the added registers on spare flops
    items = []
    for name, master, pins in mapped:
        items.append((name, master, pins, None))
    for name, master, pins, twin in registers:
        items.append((name, args.flop, {"D": pins["D"], "QN": pins["QN"]}, name))

    # Places: start at the mean of the layout pins, then settle with the other new cells' places
    # a few times; a spare of the class is then taken nearest to each, larger fan-in first.
    places = {}
    for name, master, pins, _ in items:
        points = [point for net in pins.values() for point in net_places(net)]
        places[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)) if points else None
    fallback = [p for p in places.values() if p]
    centre = (sum(p[0] for p in fallback) / len(fallback), sum(p[1] for p in fallback) / len(fallback))
    for name in places:
        places[name] = places[name] or centre
    users = defaultdict(list)
    for name, master, pins, _ in items:
        for net in pins.values():
            users[net].append(name)
    for _ in range(20):
        moved = {}
        for name, master, pins, _ in items:
            points = []
            for net in pins.values():
                points += net_places(net)
                points += [places[other] for other in users[net] if other != name]
            moved[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        places = moved

    # Spares go to the scarcest classes first, each nearest to its cell's place; then each place
    # is taken again from the spares chosen for its neighbours, and the choice repeated.
    spares = {master: list(entries) for master, entries in free.items()}
    demand = defaultdict(int)
    for _, master, _, _ in items:
        demand[master] += 1
    for master, count in demand.items():
        if len(spares.get(master, [])) < count:
            raise SystemExit(f"spare_map: {count} cells of {master}, {len(spares.get(master, []))} spares")
    order = sorted(items, key=lambda item: (len(spares[item[1]]) - demand[item[1]], -len(item[2]), item[0]))
    chosen = {}
    for _ in range(args.rounds):
        available = {master: list(entries) for master, entries in spares.items()}
        chosen = {}
        for name, master, pins, register in order:
            x, y = places[name]
            candidates = available[master]
            if register and args.flop_islands:
                candidates = [c for c in candidates if re.match(args.flop_islands, c[1])]
            best = min(candidates, key=lambda c: (abs(c[3][0] - x) + abs(c[3][1] - y), c[0]))
            available[master].remove(best)
            chosen[name] = best
        settled = {}
        for name, master, pins, _ in items:
            points = []
            for net in pins.values():
                points += net_places(net)
                points += [chosen[other][3] for other in users[net] if other != name]
            settled[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        places = settled

    # Then moves and swaps among spares of a class while they shorten the nets (half perimeter
    # of the new pins and the layout's pins of each net)
    fixed_points = {net: net_places(net) + [components[inst][1] for inst, _, other in moves if other == net]
                    for net in users}
    nets_of = {name: sorted(set(pins.values())) for name, _, pins, _ in items}

    def length(net):
        points = fixed_points[net] + [chosen[other][3] for other in users[net]]
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        return max(xs) - min(xs) + max(ys) - min(ys)

    def cost(names):
        return sum(length(net) for net in {net for name in names for net in nets_of[name]})

    spare_users = {chosen[name][0]: name for name in chosen}
    by_master = defaultdict(list)
    for name, master, pins, register in items:
        by_master[master].append(name)
    improved = True
    passes = 0
    while improved and passes < 50:
        improved = False
        passes += 1
        for name, master, pins, register in items:
            options = spares[master]
            if register and args.flop_islands:
                options = [c for c in options if re.match(args.flop_islands, c[1])]
            for option in options:
                if option[0] == chosen[name][0]:
                    continue
                other = spare_users.get(option[0])
                names = [name] + ([other] if other else [])
                before = cost(names)
                old = chosen[name]
                chosen[name] = option
                if other:
                    chosen[other] = old
                if cost(names) < before - 1e-6:
                    spare_users[option[0]] = name
                    if other:
                        spare_users[old[0]] = other
                    else:
                        del spare_users[old[0]]
                    improved = True
                else:
                    chosen[name] = old
                    if other:
                        chosen[other] = option
    print(f"spares settled in {passes} passes, {sum(length(net) for net in users):.0f} um of half perimeter")

    # Buffers on long nets: a net whose new loads lie farther than the reach from its driver
    # gets a spare buffer next to the driver, which then drives those loads. The released loads
    # of a layout net stay where they are.
    taken = {chosen[name][0] for name in chosen}
    available = {master: [c for c in entries if c[0] not in taken] for master, entries in spares.items()}
    position = {name: chosen[name][3] for name in chosen}
    driver_of = {}
    for name, master, pins, _ in items:
        for pin, net in pins.items():
            if library[master][pin].get("direction") == "output":
                driver_of[net] = name
    layout_driver = {}
    for net, (pins, _) in nets.items():
        for inst, pin in pins:
            if library.get(components.get(inst, ("",))[0], {}).get(pin, {}).get("direction") == "output":
                layout_driver[net] = components[inst][1]
    buffered = 0
    for net in sorted(users):
        origin = position[driver_of[net]] if net in driver_of else layout_driver.get(net)
        if origin is None:
            continue
        loads = [(name, pin) for name, master, pins, _ in items for pin, other in pins.items()
                 if other == net and library[master][pin].get("direction") == "input"]
        far = max((abs(position[name][0] - origin[0]) + abs(position[name][1] - origin[1]) for name, _ in loads), default=0)
        if net in driver_of:
            ends = net_places(net) + [components[inst][1] for inst, _, other in moves if other == net]
            far = max([far] + [abs(p[0] - origin[0]) + abs(p[1] - origin[1]) for p in ends])
        if far <= args.buffer_reach:
            continue
        candidates = [c for master in args.buffers for c in available.get(master, [])]
        if not candidates:
            raise SystemExit(f"spare_map: no spare buffer left for {net}")
        best = min(candidates, key=lambda c: (abs(c[3][0] - origin[0]) + abs(c[3][1] - origin[1]), args.buffers.index(components[c[0]][0]), c[0]))
        available[components[best[0]][0]].remove(best)
        buffer = f"{args.prefix}buffer_{buffered}"
        buffered += 1
        inner = f"{args.prefix}b{buffered}_{net.strip('_')}"
        new_items = []
        for name, master, pins, register in items:
            if net in driver_of and name == driver_of[net]:
                pins = {pin: (inner if other == net else other) for pin, other in pins.items()}
            elif net not in driver_of and (name, ) in [(load,) for load, _ in loads]:
                pins = {pin: (inner if other == net and library[master][pin].get("direction") == "input" else other)
                        for pin, other in pins.items()}
            new_items.append((name, master, pins, register))
        items = new_items
        if net in driver_of:
            items.append((buffer, components[best[0]][0], {"A": inner, "Y": net}, None))
        else:
            items.append((buffer, components[best[0]][0], {"A": net, "Y": inner}, None))
        chosen[buffer] = best
        position[buffer] = best[3]
    print(f"buffers on long nets: {buffered}")

    with open(args.tcl, "w") as out:
        out.write("# Generated by eco/spare_map.py from the mapped ECO logic and the released layout; do not edit.\n")
        out.write("# spares: spare function master {pin net ...}\n")
        out.write("set eco_spares {\n")
        for name, master, pins, register in items:
            spare = chosen[name][0]
            text = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(pins.items()))
            out.write(f"    {{{spare} {{{register or name}}} {master} {{{text}}}}}\n")
        out.write("}\n")
        out.write("# moved inputs: instance pin net\n")
        out.write("set eco_moves {\n")
        for register, pin, net in moves:
            out.write(f"    {{{{{register}}} {pin} {{{net}}}}}\n")
        out.write("}\n")
        out.write("# released nets with wires on the held layers\n")
        out.write("set eco_held_nets {\n")
        for net in sorted(name for name, (_, layers) in nets.items() if held(layers, held_layers)):
            out.write(f"    {{{net}}}\n")
        out.write("}\n")
    with open(args.used, "w") as out:
        out.write("# Generated by eco/spare_map.py from the release 1.4 ECO plan; do not edit.\n")
        out.write("island\tinstance\tclass\tmaster\tfunction\tx_um\ty_um\n")
        for name, master, pins, register in sorted(items, key=lambda item: chosen[item[0]][0]):
            spare, island, label, place = chosen[name]
            function = register or [net for pin, net in pins.items() if library[master][pin].get("direction") == "output"][0]
            out.write(f"{island}\t{spare}\t{label}\t{master}\t{function}\t{place[0]:.2f}\t{place[1]:.2f}\n")
    print(f"spares used: {len(items)} ({sum(1 for item in items if item[3])} flops)")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("cone")
    first.add_argument("--plan", required=True)
    first.add_argument("--layout", required=True, help="the released routed DEF")
    first.add_argument("--liberty", nargs="+", required=True)
    first.add_argument("--held-layers", nargs="*", default=[])
    first.add_argument("--driver-inputs", nargs="*", default=[], help="INSTANCE:PIN,PIN... driver inputs that take the new value")
    first.add_argument("--verilog", required=True)
    first.add_argument("--moves", required=True, help="the register and gate inputs that move to the new logic")
    first.add_argument("--report", required=True)
    second = commands.add_parser("assign")
    second.add_argument("--plan", required=True)
    second.add_argument("--layout", required=True)
    second.add_argument("--liberty", nargs="+", required=True)
    second.add_argument("--mapped", required=True)
    second.add_argument("--moves", required=True)
    second.add_argument("--flop", required=True, help="the spare flop's master")
    second.add_argument("--flop-islands", default="", help="islands whose flops the added registers take")
    second.add_argument("--prefix", default="eco_")
    second.add_argument("--swap-scarce", action="store_true")
    second.add_argument("--reach", default="", help="islands whose spares the change may take")
    second.add_argument("--buffer-reach", type=float, default=25.0, help="um from a driver beyond which its new loads get a buffer")
    second.add_argument("--buffers", nargs="*", default=[], help="spare buffer masters, in order of choice")
    second.add_argument("--held-layers", nargs="*", default=[])
    second.add_argument("--rounds", type=int, default=4)
    second.add_argument("--tcl", required=True)
    second.add_argument("--used", required=True)
    args = parser.parse_args()
    if args.command == "cone":
        args.driver_inputs = {item.split(":")[0]: item.split(":")[1].split(",") for item in args.driver_inputs}
    cone(args) if args.command == "cone" else assign(args)


if __name__ == "__main__":
    main()
