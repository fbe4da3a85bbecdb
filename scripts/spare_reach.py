#!/usr/bin/env python3
"""Spare cells within reach of an ECO's target registers, from a placed DEF.

Distances are Manhattan, between cell centres, in um. The spare cells that a gate table uses are counted by
cell against those within each radius of at least one target, and each used spare is given its distance to
the nearest target and to the cells on the nets it is wired to. Every routed net that gains or loses a pin
by the table is listed with the layers of its wires, and the script fails when one reaches above the top
layer that the change may remove wires from.
"""
import argparse
import collections
import fnmatch
import os
import re
import sys

from netlist import read_text

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def unescape(name):
    return name.replace("\\", "")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in read_text(path).splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


def read_tech(path):
    """the layers in order from the bottom, and the layers of each via"""
    order, vias = [], {}
    via = None
    for line in read_text(path).splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER" and via is None and not line.startswith((" ", "\t")):
            order.append(words[1])
        elif len(words) >= 2 and words[0] == "VIA":
            via = words[1]
            vias[via] = set()
        elif via and len(words) >= 2 and words[0] == "LAYER":
            vias[via].add(words[1].rstrip(";"))
        elif via and len(words) == 2 and words[0] == "END" and words[1] == via:
            via = None
    return order, vias


ROUTE_WORDS = {"+", "ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD", "RECT", "MASK", "VIRTUAL", "TAPER", "TAPERRULE",
               "STYLE", "*", ";", "N", "S", "E", "W", "FN", "FS", "FE", "FW"}
ROUTE_START = re.compile(r"\b(?:ROUTED|NEW|FIXED|COVER|NOSHIELD)\s")


def route_layers(line, vias):
    """the layer of a routing statement and those of the vias on it; an unknown via is returned by name"""
    statement = re.search(r"\b(?:ROUTED|NEW|FIXED|COVER|NOSHIELD)\s+(\S+)(.*)", line)
    if not statement:
        return set(), set()
    layers, unknown = {statement.group(1)}, set()
    rest = re.sub(r"\([^)]*\)", " ", statement.group(2))
    words = rest.split()
    for index, word in enumerate(words):
        if word in ROUTE_WORDS or re.fullmatch(r"-?\d+", word):
            continue
        if index and words[index - 1] in ("MASK", "STYLE", "TAPERRULE"):
            continue
        if word in vias:
            layers |= vias[word]
        else:
            unknown.add(word)
    return layers, unknown


def read_def(path, sizes, vias):
    """cell centres, the cells on each net, the net on each pin and the layers of each net's wires"""
    units = 1000.0
    centres, masters, nets = {}, {}, collections.defaultdict(set)
    pin_nets, layers, unknown = {}, collections.defaultdict(set), set()
    vias = dict(vias)
    section = None
    net = None
    via = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) >= 4:
                units = float(words[3])
            elif words[0] in ("COMPONENTS", "NETS", "VIAS") and section is None:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "VIAS":
                if words[0] == "-":
                    via = words[1]
                    vias[via] = set()
                if via is not None:
                    found = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", line)
                    if found:
                        vias[via] |= set(found.groups())
                    vias[via] |= set(re.findall(r"\+\s*(?:RECT|POLYGON)\s+(\S+)", line))
            elif section == "COMPONENTS":
                match = COMPONENT.match(line)
                if match:
                    name, master = unescape(match.group(1)), match.group(2)
                    width, height = sizes.get(master, (0.0, 0.0))
                    orient = match.group(5)
                    if orient in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    centres[name] = (int(match.group(3)) / units + width / 2, int(match.group(4)) / units + height / 2)
                    masters[name] = master
            elif section == "NETS":
                if words[0] == "-":
                    net = unescape(words[1])
                    layers[net] = set()
                if net is None:
                    continue
                found, missing = route_layers(line, vias)
                layers[net] |= found
                unknown |= missing
                connections = ROUTE_START.split(line, maxsplit=1)[0]
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
                    if instance != "PIN":
                        nets[net].add(unescape(instance))
                        pin_nets[(unescape(instance), unescape(pin))] = net
                if line.rstrip().endswith(";"):
                    net = None
    return centres, masters, nets, pin_nets, layers, unknown


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def read_gates(path):
    rows = []
    with open(path) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5 or fields[0] == "instance" or line.startswith("#"):
                continue
            instance, cell, inputs, output, _ = fields
            pins = dict(item.split("=", 1) for item in inputs.split())
            if output != "-":
                pin, net = output.split("=", 1)
                pins[pin] = net
            rows.append((instance, cell, pins))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[], help="cell sizes")
    parser.add_argument("--spare", default="spare_*", help="pattern of the spare cells' names")
    parser.add_argument("--group", default=r"^(spare_\d+)_", help="the group of a spare cell, from its name")
    parser.add_argument("--target", action="append", default=[], help="a register that the ECO changes")
    parser.add_argument("--radius", action="append", type=float, default=[])
    parser.add_argument("--gates", help="the ECO's gate table")
    parser.add_argument("--out", help="a table of the spare groups and of the used spares")
    parser.add_argument("--tech-lef", default=os.environ.get("TECH_LEF"), help="layer order and vias")
    parser.add_argument("--top-layer", default="M4", help="highest layer whose wires the change may remove")
    args = parser.parse_args()

    if not args.tech_lef:
        print("ERROR no technology LEF, give --tech-lef or TECH_LEF")
        return 2
    order, vias = read_tech(args.tech_lef)
    if args.top_layer not in order:
        print(f"ERROR {args.top_layer} is not a layer of {args.tech_lef}")
        return 2
    sizes = read_sizes(args.lef)
    centres, masters, nets, pin_nets, layers, unknown = read_def(args.def_file, sizes, vias)
    if unknown:
        print(f"ERROR {args.def_file}: {len(unknown)} vias or words in routing not known, such as {sorted(unknown)[0]}")
        return 2
    missing = [target for target in args.target if target not in centres]
    if not centres or missing or not args.target:
        print(f"ERROR {args.def_file}: no placed cells, or targets not found: {' '.join(missing) or 'none given'}")
        return 2
    unsized = sorted({masters[name] for name in centres if masters[name] not in sizes})
    if unsized:
        print(f"ERROR no size for {len(unsized)} cells, such as {unsized[0]}")
        return 2

    spares = sorted(name for name in centres if fnmatch.fnmatch(name, args.spare))
    groups = collections.defaultdict(list)
    for name in spares:
        match = re.match(args.group, name)
        groups[match.group(1) if match else name].append(name)

    def nearest_target(point):
        return min((distance(point, centres[target]), target) for target in args.target)

    lines = ["group\tx_um\ty_um\tcells\tnearest_target_um"]
    for group, members in sorted(groups.items()):
        x = min(centres[name][0] for name in members)
        y = min(centres[name][1] for name in members)
        near = min(nearest_target(centres[name])[0] for name in members)
        lines.append(f"{group}\t{x:.2f}\t{y:.2f}\t{len(members)}\t{near:.1f}")
    print(f"{len(spares)} spare cells in {len(groups)} groups")
    for target in args.target:
        x, y = centres[target]
        near_group = min((min(distance(centres[target], centres[name]) for name in members), group)
                         for group, members in groups.items())
        print(f"target {target} {masters[target]} at ({x:.2f}, {y:.2f}), nearest group {near_group[1]} "
              f"at {near_group[0]:.1f}")

    needed = collections.Counter()
    rows = read_gates(args.gates) if args.gates else []
    used = [(instance, cell, pins) for instance, cell, pins in rows if fnmatch.fnmatch(instance, args.spare)]
    for _, cell, _ in used:
        needed[cell] += 1

    for radius in sorted(args.radius):
        within = collections.Counter(masters[name] for name in spares if nearest_target(centres[name])[0] <= radius)
        in_groups = {re.match(args.group, name).group(1) for name in spares
                     if nearest_target(centres[name])[0] <= radius and re.match(args.group, name)}
        cells = sorted(set(within) | set(needed))
        summary = ", ".join(f"{cell} {needed[cell]} of {within[cell]}" for cell in cells)
        lacking = [cell for cell in cells if needed[cell] > within[cell]]
        print(f"within {radius:g} um of a target: {len(in_groups)} groups; needed of available: {summary}"
              + (f"; short of {', '.join(lacking)}" if lacking else ""))

    # each used spare: its nearest target, and the farthest cell among those on its nets
    loads_of = collections.defaultdict(list)
    for instance, _, pins in rows:
        for net in pins.values():
            loads_of[net].append(instance)
    lines.append("")
    lines.append("spare\tcell\tnearest_target\ttarget_um\tfarthest_um\tnets")
    for instance, cell, pins in used:
        if instance not in centres or masters[instance] != cell:
            print(f"ERROR {instance}: not a placed {cell}")
            return 2
        point = centres[instance]
        target_distance, target = nearest_target(point)
        farthest = 0.0
        for net in set(pins.values()):
            # an existing net is tapped at its nearest cell, a new one reaches all of its loads
            others = (nets[net] if net in nets else set(loads_of[net])) - {instance}
            placed = [distance(point, centres[other]) for other in others if other in centres]
            if placed:
                farthest = max(farthest, min(placed) if net in nets else max(placed))
        lines.append(f"{instance}\t{cell}\t{target}\t{target_distance:.1f}\t{farthest:.1f}\t"
                     + " ".join(f"{pin}={net}" for pin, net in sorted(pins.items())))
        print(f"used {instance} {cell}: {target_distance:.1f} um from {target}, nets reach {farthest:.1f} um")

    # every routed net that loses or gains a pin has its wires removed and routed again
    touched = set()
    for instance, _, pins in rows:
        for pin, net in pins.items():
            if (instance, pin) in pin_nets:
                touched.add(pin_nets[(instance, pin)])
            if net in nets or net in layers:
                touched.add(net)
    limit = order.index(args.top_layer)
    high = 0
    lines.append("")
    lines.append("net\tlayers\tabove_top_layer")
    for net in sorted(touched):
        used = sorted(layers[net], key=lambda layer: order.index(layer) if layer in order else len(order))
        above = [layer for layer in used if layer not in order or order.index(layer) > limit]
        high += bool(above)
        lines.append(f"{net}\t{' '.join(used) or 'none'}\t{' '.join(above) or '-'}")
        print(f"{'FAIL' if above else 'touched'} {net}: wires on {' '.join(used) or 'none'}"
              + (f", above {args.top_layer}" if above else ""))
    print(f"{'FAIL' if high else 'PASS'}: {len(touched)} routed nets touched, {high} with wires above {args.top_layer}")
    if args.out:
        with open(args.out, "w") as out:
            out.write("\n".join(lines) + "\n")
    return 1 if high else 0


if __name__ == "__main__":
    sys.exit(main())
