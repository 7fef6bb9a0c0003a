#!/usr/bin/env python3
"""Held wiring for a metal-only ECO route.

The router moves other nets' wires to make way, whatever their marks. For the ECO's route, every
net with wire on a held layer becomes a special net in a copy of the design, with its shapes as
special wires, so that the router routes around them; the routed nets are then spliced back into
the edited design, whose held nets keep their released wiring.

special  writes the route's copy of the edited DEF, the held nets moved to SPECIALNETS.
splice   writes the edited DEF with the route's wiring of every net that is not held.
"""

import argparse
import re


def lef_widths(path):
    widths = {}
    layer = None
    routing = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) >= 2:
            layer, routing = words[1], False
        elif words[0] == "TYPE" and layer and words[1] == "ROUTING":
            routing = True
        elif words[0] == "WIDTH" and layer and routing and layer not in widths:
            widths[layer] = float(words[1])
        elif words[0] == "END" and len(words) >= 2 and words[1] == layer:
            layer = None
    return widths


def sections(text):
    start = text.index("\nNETS ")
    end = text.index("END NETS", start)
    return text[:start + 1], text[start + 1:end], text[end:]


def entries(section):
    """The NETS section's header line and its entries, by name."""
    head, _, body = section.partition("\n")
    items = {}
    order = []
    for entry in re.split(r"\n(?=    - )", "\n" + body):
        entry = entry.strip("\n")
        if not entry.startswith("    - "):
            continue
        name = entry.split()[1]
        items[name] = entry
        order.append(name)
    return head, order, items


def held_names(path):
    text = open(path).read()
    block = text.split("set eco_held_nets {", 1)[1].split("\n}", 1)[0]
    return {re.sub(r"\\(.)", r"\1", name) for name in re.findall(r"\{(.*)\}", block)}


def plain(name):
    return name.replace("\\", "")


def split_entry(entry):
    """A net's connections and attributes, and its wiring lines."""
    lines = entry.split("\n")
    for index, line in enumerate(lines):
        if re.match(r"\s*\+ (ROUTED|FIXED|COVER) ", line):
            return "\n".join(lines[:index]), lines[index:]
    return entry.rstrip(" ;"), []


def special_wiring(lines, widths, units):
    """Special wiring of a regular net's routes, with each wire's default extension."""
    statements = []
    for line in lines:
        match = re.match(r"\s*(?:\+ (?:ROUTED|FIXED|COVER)|NEW) (M\d+)(?: TAPER)? (.*?)\s*;?\s*$", line)
        if not match:
            if re.match(r"\s*\+ (ROUTED|FIXED|COVER|NEW)", line):
                raise SystemExit(f"hold_wires: unread wiring: {line.strip()}")
            continue
        layer, rest = match.groups()
        width = round(widths[layer] * units)
        points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: (-?\d+))? \)", rest)
        rect = re.search(r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", rest)
        via = re.search(r"\) (\w+)\s*$", rest)
        x, y = int(points[0][0]), int(points[0][1])
        if rect:
            dx1, dy1, dx2, dy2 = map(int, rect.groups())
            statements.append(f"+ RECT {layer} ( {x + dx1} {y + dy1} ) ( {x + dx2} {y + dy2} )")
        elif len(points) == 2:
            x2 = x if points[1][0] == "*" else int(points[1][0])
            y2 = y if points[1][1] == "*" else int(points[1][1])
            extension = width // 2
            statements.append(f"{layer} {width} ( {x} {y} {extension} ) ( {x2} {y2} {extension} )")
        elif via and not via.group(1).startswith("RECT"):
            statements.append(f"{layer} 0 ( {x} {y} ) {via.group(1)}")
        else:
            raise SystemExit(f"hold_wires: unread wiring: {line.strip()}")
    wires = [s for s in statements if not s.startswith("+ RECT")]
    rects = [s for s in statements if s.startswith("+ RECT")]
    text = ""
    for index, wire in enumerate(wires):
        text += ("\n      + ROUTED " if index == 0 else "\n      NEW ") + wire
    for rect in rects:
        text += "\n      " + rect
    return text


def special(args):
    text = open(args.design).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    widths = lef_widths(args.lef)
    held = held_names(args.held)
    before, nets, after = sections(text)
    head, order, items = entries(nets)
    kept = [name for name in order if plain(name) not in held]
    moved = [name for name in order if plain(name) in held]
    specials = []
    for name in moved:
        header, lines = split_entry(items[name])
        wiring = special_wiring(lines, widths, units)
        header = re.sub(r"\s*\+ NONDEFAULTRULE \S+", "", header.rstrip())
        specials.append(header + wiring + " ;")
    nets_text = f"NETS {len(kept)} ;\n" + "\n".join(items[name] for name in kept) + "\n"
    match = re.search(r"\nSPECIALNETS (\d+) ;\n(.*?)END SPECIALNETS", before, re.S)
    count = int(match.group(1)) + len(specials)
    special_text = f"\nSPECIALNETS {count} ;\n" + match.group(2) + "\n".join(specials) + "\nEND SPECIALNETS"
    before = before[:match.start()] + special_text + before[match.end():]
    with open(args.out, "w") as out:
        out.write(before + nets_text + after)
    print(f"hold_wires: {len(specials)} nets held as special, {len(kept)} left to the router")


def splice(args):
    held = held_names(args.held)
    text = open(args.design).read()
    before, nets, after = sections(text)
    head, order, items = entries(nets)
    _, _, routed = entries(sections(open(args.routed).read())[1])
    lines = []
    for name in order:
        if plain(name) in held:
            lines.append(items[name])
        elif name in routed:
            lines.append(routed[name])
        else:
            raise SystemExit(f"hold_wires: the route lacks net {name}")
    with open(args.out, "w") as out:
        out.write(before + head + "\n" + "\n".join(lines) + "\n" + after)
    print(f"hold_wires: {len(order) - sum(1 for name in order if plain(name) in held)} nets from the route")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("special")
    first.add_argument("--design", required=True, help="the edited DEF")
    first.add_argument("--held", required=True, help="the ECO's spare list, with eco_held_nets")
    first.add_argument("--lef", required=True, help="the technology LEF, for the layers' widths")
    first.add_argument("--out", required=True)
    second = commands.add_parser("splice")
    second.add_argument("--design", required=True)
    second.add_argument("--routed", required=True)
    second.add_argument("--held", required=True)
    second.add_argument("--out", required=True)
    args = parser.parse_args()
    special(args) if args.command == "special" else splice(args)


if __name__ == "__main__":
    main()
