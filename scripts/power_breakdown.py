#!/usr/bin/env python3

import argparse
import collections
import json
import os
import re
import sys
import textwrap

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
LATCH = re.compile(r"^(DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
FLAVOURS = (("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT"))

# instance names that the layout tools give their own cells
NAME_CLASSES = (
    ("hold buffers", re.compile(r"^(hold\d+|eco_hold_\d+_\d+)$")),
    ("repair buffers", re.compile(r"^(rebuffer|split|wire|max_[a-z]+|load_slew)\d+$")),
    ("port buffers", re.compile(r"^((input|output)\d+|port_buffer_.+)$")),
    ("scan port gates", re.compile(r"^scan_(in|out)_gate_\d+$")),
)


class InputError(Exception):
    pass


def read_figures(run):
    path = os.path.join(run, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise InputError(f"{path}: {error}")
    figures = report.get("figures", {})
    names = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
             "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
    missing = [name for name in names if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise InputError(f"{path}: no figure {', '.join(missing)}")
    clocks = sorted(m.group(1) for key in figures if (m := re.fullmatch(r"period_(.+)_ns", key)))
    if not clocks:
        raise InputError(f"{path}: no clock period among the figures")
    return report.get("name", os.path.basename(os.path.normpath(run))), figures, clocks


def read_instances(run):
    path = os.path.join(run, "power", "instances.tsv")
    rows = {}
    try:
        with open(path) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
                raise InputError(f"{path}: unknown header {header}")
            for number, line in enumerate(handle, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 6:
                    raise InputError(f"{path}:{number}: {len(fields)} fields")
                try:
                    values = [float(field) * 1e3 for field in fields[2:]]
                except ValueError:
                    raise InputError(f"{path}:{number}: unparsed power '{line.strip()}'")
                rows[fields[0]] = (fields[1], values)
    except OSError as error:
        raise InputError(f"{path}: {error}")
    if not rows:
        raise InputError(f"{path}: no instances")
    return rows


def read_blocks(paths):
    """masters of class BLOCK in the LEF files"""
    blocks = set()
    for path in paths:
        master = None
        for line in netlist.read_text(path).splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif len(words) >= 2 and words[0] == "CLASS" and master and words[1] == "BLOCK":
                blocks.add(master)
    return blocks


def read_clock_pins(paths):
    """clock pins of the cells in Liberty files, by cell"""
    pins = collections.defaultdict(set)
    for path in paths:
        cell = pin = None
        for line in netlist.read_text(path).splitlines():
            if m := re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line):
                cell, pin = m.group(1), None
            elif m := re.match(r'\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)', line):
                pin = m.group(1)
            elif cell and pin and re.match(r"\s*clock\s*:\s*true", line):
                pins[cell].add(pin)
    return pins


def unit_of(name, top):
    return name.split(".", 1)[0] if "." in name else top


def group_units(units):
    """units whose names differ only in numbers, as one name with ranges"""
    shapes = collections.defaultdict(list)
    for unit in units:
        shapes[re.sub(r"\d+", "#", unit)].append(unit)
    names = {}
    for shape, members in shapes.items():
        if len(members) == 1:
            names[members[0]] = members[0]
            continue
        numbers = [list(map(int, re.findall(r"\d+", member))) for member in members]
        parts = []
        for position in range(len(numbers[0])):
            values = sorted({row[position] for row in numbers})
            if len(values) == 1:
                parts.append(str(values[0]))
            elif values == list(range(values[0], values[-1] + 1)):
                parts.append(f"{values[0]}..{values[-1]}")
            else:
                parts.append("*")
        pieces = shape.split("#")
        name = pieces[0]
        for part, piece in zip(parts, pieces[1:]):
            inside = name.endswith("[")
            name += (part if inside or ".." not in part else "{" + part + "}") + piece
        for member in members:
            names[member] = name
    return names


class Design:
    def __init__(self, path, top, lefs, liberties):
        library = netlist.Library()
        for lef in lefs:
            library.add_lef(lef)
        modules = netlist.read_verilog(path)
        if top not in modules:
            raise InputError(f"{path}: no module {top}")
        try:
            self.net = netlist.Netlist(modules[top], library)
        except KeyError as error:
            raise InputError(f"{path}: {error}")
        self.top = top
        self.blocks = read_blocks(lefs)
        self.clock_pins = read_clock_pins(liberties)

    def master(self, name):
        return self.net.instances[name][0]

    def kind(self, name):
        master = self.master(name)
        if master in self.blocks:
            return "block"
        if PHYSICAL.match(master):
            return "physical"
        if CLOCK_GATE.match(master):
            return "clock gate"
        if FLOP.match(master):
            return "flop"
        if LATCH.match(master):
            return "latch"
        if BUFFER.match(master):
            return "buffer"
        if INVERTER.match(master):
            return "inverter"
        return "logic"

    def is_clock_pin(self, name, pin):
        master = self.master(name)
        if master in self.blocks:
            return pin in self.clock_pins.get(master, ())
        return pin == "CLK"

    def outputs(self, name):
        master, connections = self.net.instances[name]
        return [net for pin, net in connections.items() if self.net.library.direction(master, pin) == "output"]

    def inputs(self, name):
        master, connections = self.net.instances[name]
        return [(pin, net) for pin, net in connections.items() if self.net.library.direction(master, pin) != "output"]

    def clock_network(self, clocks):
        """cells on a path from a clock port, or a register that divides a clock, to a register clock pin"""
        sequential = ("flop", "latch", "block")
        roots = [self.net.port_net(port) for port in clocks if self.net.port_net(port) in self.net.loads]
        if not roots:
            raise InputError(f"no clock port {', '.join(clocks)} in the netlist")

        # back from the clock pins, through a clock gate's clock input alone
        nets = [net for name, (master, connections) in self.net.instances.items()
                if self.kind(name) in sequential + ("clock gate",)
                for pin, net in connections.items() if self.is_clock_pin(name, pin)]
        behind = set()
        seen = set(nets)
        while nets:
            net = nets.pop()
            for name, pin in self.net.drivers.get(net, []):
                if not name or name in behind:
                    continue
                if self.kind(name) in ("flop", "latch"):
                    roots.append(net)
                    continue
                if self.kind(name) in ("block", "physical"):
                    continue
                behind.add(name)
                for pin, source in self.inputs(name):
                    if source not in seen and (self.kind(name) != "clock gate" or pin == "CLK"):
                        seen.add(source)
                        nets.append(source)

        # ahead from the roots, through those cells
        tree = set()
        nets = list(set(roots))
        seen = set(nets)
        while nets:
            net = nets.pop()
            for name, pin in self.net.loads.get(net, []):
                if name not in behind or name in tree:
                    continue
                if self.kind(name) == "clock gate" and pin != "CLK":
                    continue
                tree.add(name)
                for out in self.outputs(name):
                    if out not in seen:
                        seen.add(out)
                        nets.append(out)
        return tree

    def first_units(self, units, skip):
        """unit of each cell of logic, from the sinks its outputs reach first, searched backwards"""
        weights = collections.defaultdict(lambda: collections.Counter())
        for name in self.net.instances:
            kind = self.kind(name)
            if kind == "physical":
                continue
            if kind in ("flop", "latch", "block", "clock gate") or name in skip:
                for pin, net in self.inputs(name):
                    if not self.is_clock_pin(name, pin):
                        weights[net][units[name]] += 1
        for bit in self.net.module.port_bits("output"):
            weights[self.net.port_net(bit)]["output ports"] += 1
        assigned = {}
        level = dict(weights)
        while level:
            reached = collections.defaultdict(lambda: collections.Counter())
            for net, counts in level.items():
                total = sum(counts.values())
                for name, _ in self.net.drivers.get(net, []):
                    if not name or name in assigned or name in skip:
                        continue
                    if self.kind(name) not in ("logic", "buffer", "inverter"):
                        continue
                    for unit, count in counts.items():
                        reached[name][unit] += count / total
            level = collections.defaultdict(lambda: collections.Counter())
            for name, counts in reached.items():
                assigned[name] = min(counts, key=lambda unit: (-counts[unit], unit))
                for _, net in self.inputs(name):
                    level[net].update(counts)
            level = {net: counts for net, counts in level.items() if counts}
        return assigned


def classify(design, rows, clocks):
    tree = design.clock_network(clocks)
    units = {name: name if design.kind(name) == "block" and "." not in name else unit_of(name, design.top)
             for name in design.net.instances}
    first = design.first_units(units, tree)
    groups = {}
    for name, (cell, values) in rows.items():
        if name not in design.net.instances:
            if PHYSICAL.match(cell) and not any(values):
                continue
            raise InputError(f"instance {name} ({cell}) of the power table is not in the netlist")
        kind = design.kind(name)
        if kind == "block":
            continue
        if kind == "physical":
            key = ("fill and tap cells", None)
        elif name in tree:
            key = ({"clock gate": "clock gates", "buffer": "clock tree buffers and inverters",
                    "inverter": "clock tree buffers and inverters"}.get(kind, "clock tree logic"), None)
        elif kind == "clock gate":
            key = ("clock gates", None)
        elif kind == "flop":
            key = ("flip-flops", units[name])
        elif kind == "latch":
            key = ("lockup latches", None) if "lockup" in name else ("latches", units[name])
        else:
            label = next((label for label, pattern in NAME_CLASSES if pattern.match(name)), None)
            if label:
                key = (label, None)
            elif "." in name:
                key = ("logic", units[name])
            else:
                key = ("logic", first.get(name, "no load"))
        groups.setdefault(key, []).append((cell, values))
    missing = [name for name in design.net.instances if name not in rows and design.kind(name) != "physical"]
    if missing:
        raise InputError(f"{len(missing)} instances of the netlist are not in the power table, such as {missing[0]}")
    return groups


ORDER = ("clock tree buffers and inverters", "clock tree logic", "clock gates", "flip-flops", "latches",
         "lockup latches", "logic", "scan port gates", "hold buffers", "repair buffers", "port buffers",
         "fill and tap cells")


def table(headers, rows, aligns):
    widths = [max(len(str(row[i])) for row in [headers] + rows) for i in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [str(value).rjust(width) if align == "r" else str(value).ljust(width)
                 for value, width, align in zip(row, widths, aligns)]
        return "  ".join(cells).rstrip()

    return [rule, line(headers), rule] + [line(row) for row in rows] + [rule]


def breakdown(groups):
    names = group_units({unit for _, unit in groups if unit})
    merged = collections.OrderedDict()
    for (label, unit), members in sorted(groups.items(), key=lambda item: (ORDER.index(item[0][0]),
                                                                          names.get(item[0][1], ""))):
        key = f"{label}, {names[unit]}" if unit else label
        entry = merged.setdefault(key, [0, set(), [0.0] * 4])
        entry[0] += len(members)
        if unit:
            entry[1].add(unit)
        for _, values in members:
            entry[2] = [a + b for a, b in zip(entry[2], values)]
    if "fill and tap cells" in merged and not any(merged["fill and tap cells"][2]):
        del merged["fill and tap cells"]
    total = [sum(entry[2][i] for entry in merged.values()) for i in range(4)]
    rows = []
    for key, (count, units, values) in merged.items():
        label = f"{key} ({len(units)} units)" if len(units) > 1 else key
        rows.append([label, f"{count:,}"] + [f"{value:.4f}" for value in values] +
                    [f"{100 * values[3] / total[3]:.1f}"])
    rows.append(["logic in all", f"{sum(e[0] for e in merged.values()):,}"] + [f"{v:.4f}" for v in total] +
                ["100.0"])
    lines = table(["Group", "Cells", "Internal mW", "Switching mW", "Leakage mW", "Total mW", "Share %"], rows,
                  "lrrrrrr")
    return lines, total


def flavour_table(rows, design):
    sums = collections.OrderedDict((label, [0, 0.0]) for _, label in FLAVOURS)
    for name, (cell, values) in rows.items():
        if PHYSICAL.match(cell) or name in design.net.instances and design.kind(name) == "block":
            continue
        for suffix, label in FLAVOURS:
            if cell.endswith("_ASAP7_75t" + suffix):
                sums[label][0] += 1
                sums[label][1] += values[2]
                break
        else:
            raise InputError(f"instance {name}: no threshold flavour in cell {cell}")
    total = sum(value for _, value in sums.values())
    body = [[label, f"{count:,}", f"{1e3 * value:.3f}", f"{100 * value / total:.1f}" if total else "0.0"]
            for label, (count, value) in sums.items()]
    body.append(["all", f"{sum(c for c, _ in sums.values()):,}", f"{1e3 * total:.3f}", "100.0"])
    return table(["Flavour", "Cells", "Leakage uW", "Share %"], body, "lrrr")


def main():
    parser = argparse.ArgumentParser(
        description="logic power of one level of a sign-off run, grouped by what the cells do; exit 1 when the "
                    "groups miss sign-off's logic figure, 2 when an input can't be read")
    parser.add_argument("run", help="sign-off output folder of the level")
    parser.add_argument("netlist", help="the level's routed netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", default=[], help="cell and macro views, for pin directions")
    parser.add_argument("--liberty", action="append", default=[], help="macro views, for their clock pins")
    parser.add_argument("--tolerance", type=float, default=0.001, help="mW the groups may miss the figure by")
    parser.add_argument("--rst", help="write the tables here too")
    parser.add_argument("--tsv", help="write the groups as TSV here")
    args = parser.parse_args()

    try:
        name, figures, clocks = read_figures(args.run)
        rows = read_instances(args.run)
        design = Design(args.netlist, args.top, args.lef, args.liberty)
        groups = classify(design, rows, clocks)
        lines, total = breakdown(groups)
        flavours = flavour_table(rows, design)
    except (InputError, OSError, SyntaxError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 2

    logic = figures["power_mw"] - figures["macro_power_mw"]
    difference = total[3] - logic
    title = f"Logic power of {args.top} in sign-off run {name}"
    text = [f".. generated by scripts/power_breakdown.py from {args.run}; do not edit", "", title,
            "=" * len(title), ""]
    text += textwrap.wrap(
        f"Workload power at the typical corner, macros left out. Clock tree cells are those on a path from a "
        f"clock port ({', '.join(clocks)}) to a register clock pin. Logic goes to the unit of the registers "
        f"that its outputs reach first, unless its name carries the unit. Fill and tap cells draw nothing.",
        width=110) + [""]
    text += lines
    text += [""] + textwrap.wrap(
        f"The groups add up to {total[3]:.4f} mW against sign-off's logic figure of {logic:.4f} mW (power less "
        f"macros), a difference of {round(difference, 4) + 0.0:+.4f} mW.", width=110)
    text += ["", "Sign-off's figures", "-" * 18, ""]
    figure_rows = [[label, f"{figures[key]:.4f}"] for label, key in (
        ("power", "power_mw"), ("internal", "internal_power_mw"), ("switching", "switching_power_mw"),
        ("leakage", "leakage_power_mw"), ("clock", "clock_power_mw"), ("sequential", "sequential_power_mw"),
        ("combinational", "combinational_power_mw"), ("macro", "macro_power_mw"))]
    figure_rows.append(["logic (power less macro)", f"{logic:.4f}"])
    text += table(["Figure", "mW"], figure_rows, "lr")
    text += ["", "Leakage by threshold flavour", "-" * 28, ""] + flavours
    output = "\n".join(text) + "\n"
    sys.stdout.write(output)
    if args.rst:
        with open(args.rst, "w") as handle:
            handle.write(output)
    if args.tsv:
        with open(args.tsv, "w") as handle:
            handle.write("group\tcells\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\n")
            for (label, unit), members in sorted(groups.items(), key=lambda item: (ORDER.index(item[0][0]),
                                                                                 item[0][1] or "")):
                values = [sum(v[i] for _, v in members) for i in range(4)]
                handle.write("\t".join([f"{label}, {unit}" if unit else label, str(len(members))] +
                                       [f"{value:.6f}" for value in values]) + "\n")
    if abs(difference) > args.tolerance:
        print(f"error: the groups miss sign-off's logic figure by {difference:+.4f} mW", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
