#!/usr/bin/env python3
"""Apply a metal-only gate change to a routed netlist and compare register inputs with a synthesis.

The change is a table of instances and the nets that their pins take. Spare cells must be free before the
change: every input on a tie cell and the output unloaded. After it, every register whose input cone holds a
changed pin is compared with the register of the same name in the synthesis of the changed RTL, and the
registers named as targets must differ from it before the change. A register's input is simulated over
every value of its leaves when they are few enough, else over random patterns.
"""
import argparse
import copy
import fnmatch
import random
import re
import sys

import netlist
from scan_chains import read_functions

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
TIE = re.compile(r"^TIE(HI|LO)")
CELL_SUFFIX = re.compile(r"_ASAP7_75t_\w+$")


def read_gates(path):
    rows = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if fields[0] == "instance":
                continue
            if len(fields) != 5:
                raise ValueError(f"{path}:{number}: {len(fields)} fields, expected 5")
            instance, cell, inputs, output, reason = fields
            pins = {}
            for item in (inputs.split() + ([] if output == "-" else [output])):
                pin, _, net = item.partition("=")
                if not net:
                    raise ValueError(f"{path}:{number}: '{item}' is not PIN=NET")
                if pin in pins:
                    raise ValueError(f"{path}:{number}: pin {pin} given twice")
                pins[pin] = net
            rows.append((number, instance, cell, pins, reason))
    if not rows:
        raise ValueError(f"{path}: no rows")
    return rows


class Cones:
    """register inputs of one netlist as functions of named leaves"""

    def __init__(self, design, functions, blocks):
        self.design = design
        self.functions = functions
        self.blocks = blocks

    def is_leaf_cell(self, master):
        return bool(SEQUENTIAL.match(master)) or master in self.blocks

    def leaf_of(self, net):
        if net.startswith("1'b"):
            return None
        drivers = self.design.drivers.get(net, [])
        if len(drivers) != 1:
            return ("floating", net) if not drivers else ("contention", net)
        instance, pin = drivers[0]
        if instance == "":
            return ("port", pin)
        master = self.design.instances[instance][0]
        if self.is_leaf_cell(master):
            return ("state", instance, pin)
        return None

    def leaves(self, net):
        found, seen, stack = set(), set(), [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            leaf = self.leaf_of(current)
            if leaf is not None:
                found.add(leaf)
                continue
            if current.startswith("1'b"):
                continue
            instance, _ = self.design.drivers[current][0]
            master, connections = self.design.instances[instance]
            function = self.functions.get(CELL_SUFFIX.sub("", master))
            if function is None:
                raise SystemExit(f"no function for {master} ({instance})")
            stack.extend(connections.get(pin, "1'b0") for pin in function["inputs"])
        return found

    def value(self, net, leaf_values, mask):
        memo = {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            if current.startswith("1'b"):
                memo[current] = mask if current == "1'b1" else 0
                stack.pop()
                continue
            leaf = self.leaf_of(current)
            if leaf is not None:
                memo[current] = leaf_values[leaf]
                stack.pop()
                continue
            instance, pin = self.design.drivers[current][0]
            master, connections = self.design.instances[instance]
            function = self.functions[CELL_SUFFIX.sub("", master)]
            inputs = {p: connections.get(p, "1'b0") for p in function["inputs"]}
            pending = [n for n in inputs.values() if n not in memo]
            if pending:
                stack.extend(pending)
                continue
            memo[current] = evaluate(function["outputs"][pin].tree, {p: memo[n] for p, n in inputs.items()}, mask)
            stack.pop()
        return memo[net]


def evaluate(tree, values, mask):
    kind, *rest = tree
    if kind == "pin":
        return values[rest[0]]
    if kind == "const":
        return mask if rest[0] else 0
    if kind == "not":
        return mask ^ evaluate(rest[0], values, mask)
    if kind == "xor":
        return evaluate(rest[0], values, mask) ^ evaluate(rest[1], values, mask)
    result = mask if kind == "and" else 0
    for term in rest[0]:
        if kind == "and":
            result &= evaluate(term, values, mask)
        else:
            result |= evaluate(term, values, mask)
    return result


def patterns_for(leaves, limit, count, seed):
    """each leaf's values: every combination when the leaves are few, else random"""
    ordered = sorted(leaves, key=repr)
    if len(ordered) <= limit:
        total = 1 << len(ordered)
        values = {}
        for index, leaf in enumerate(ordered):
            block = (1 << (1 << index)) - 1
            period = 1 << (index + 1)
            word = 0
            for start in range(1 << index, total, period):
                word |= block << start
            values[leaf] = word
        return values, (1 << total) - 1, f"all {total}"
    values = {leaf: random.Random(f"{seed}:{leaf!r}").getrandbits(count) for leaf in ordered}
    return values, (1 << count) - 1, f"{count} random"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gates", help="the change: instance, cell, inputs, output and reason, tab-separated")
    parser.add_argument("--routed", required=True, help="netlist of the routed layout")
    parser.add_argument("--reference", required=True, help="synthesis of the changed RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--liberty", action="append", default=[], help="cell functions")
    parser.add_argument("--spare", default="spare_*", help="pattern of the spare cells' names")
    parser.add_argument("--target", action="append", default=[], help="a register that the change must alter")
    parser.add_argument("--exhaustive", type=int, default=22, help="most leaves simulated over every value")
    parser.add_argument("--patterns", type=int, default=8192)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    try:
        rows = read_gates(args.gates)
    except (OSError, ValueError) as error:
        print(f"ERROR {error}")
        return 2

    library = netlist.Library()
    for lef in args.lef:
        library.add_lef(lef)
    blocks = {cell for cell in library.pins if not CELL_SUFFIX.search(cell)}
    functions = read_functions(args.liberty)

    routed_module = netlist.read_verilog(args.routed)[args.top]
    reference_module = netlist.read_verilog(args.reference)[args.top]
    original = netlist.Netlist(routed_module, library)

    # the rows against the routed netlist
    problems = []
    used_spares = set()
    changed_module = copy.copy(routed_module)
    changed_module.instances = dict(routed_module.instances)
    changed_instances = set()
    for number, instance, cell, pins, _ in rows:
        if instance not in routed_module.instances:
            problems.append(f"line {number}: no instance {instance}")
            continue
        master, connections = routed_module.instances[instance]
        if master != cell:
            problems.append(f"line {number}: {instance} is {master}, not {cell}")
            continue
        for pin in pins:
            if library.direction(master, pin) is None:
                problems.append(f"line {number}: {master} has no pin {pin}")
        if fnmatch.fnmatch(instance, args.spare):
            if instance in used_spares:
                problems.append(f"line {number}: spare {instance} is used twice")
            used_spares.add(instance)
            for pin, bits in connections.items():
                net = original.find(bits[0]) if bits else None
                direction = library.direction(master, pin)
                if direction == "input":
                    driver = original.driver(net) if net else None
                    tied = driver and driver[0] and TIE.match(original.instances[driver[0]][0])
                    if not tied:
                        problems.append(f"line {number}: spare {instance} is not free, {pin} is on {net}")
                elif direction == "output" and net and original.loads.get(net):
                    problems.append(f"line {number}: spare {instance} is not free, {pin} drives {net}")
        new_connections = dict(changed_module.instances[instance][1])
        for pin, net in pins.items():
            new_connections[pin] = [net]
        changed_module.instances[instance] = (master, new_connections)
        changed_instances.add(instance)
    if problems:
        for problem in problems:
            print(f"ERROR {problem}")
        return 2

    changed = netlist.Netlist(changed_module, library)
    reference = netlist.Netlist(reference_module, library)

    # every net that the change touches has one driver, and a pin left with no load is reported
    touched = set()
    for number, instance, cell, pins, _ in rows:
        for pin, net in pins.items():
            touched.add(changed.find(net))
            old = routed_module.instances[instance][1].get(pin)
            if old:
                touched.add(original.find(old[0]))
    for net in sorted(touched):
        drivers = changed.drivers.get(net, [])
        loads = changed.loads.get(net, [])
        if loads and len(drivers) != 1:
            problems.append(f"net {net}: {len(drivers)} drivers for {len(loads)} loads")
        elif drivers and not loads:
            print(f"note: {net} is left with no load ({drivers[0][0]}/{drivers[0][1]})")
    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        return 1

    # the registers in the fan-out of the changed instances, spare flops aside
    registers = set(args.target)
    cones = Cones(changed, functions, blocks)
    stack = []
    for instance in changed_instances:
        master, connections = changed.instances[instance]
        if SEQUENTIAL.match(master):
            registers.add(instance)
            continue
        stack += [net for pin, net in connections.items() if library.direction(master, pin) == "output"]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in changed.loads.get(net, []):
            if instance == "":
                continue
            master, connections = changed.instances[instance]
            if cones.is_leaf_cell(master):
                if SEQUENTIAL.match(master) and pin == "D" and not fnmatch.fnmatch(instance, args.spare):
                    registers.add(instance)
                continue
            for other, output in connections.items():
                if library.direction(master, other) == "output":
                    stack.append(output)

    views = {"before": Cones(original, functions, blocks), "after": cones,
             "reference": Cones(reference, functions, blocks)}
    failures = 0
    for register in sorted(registers):
        inputs = {}
        for name, view in views.items():
            instance = view.design.instances.get(register)
            inputs[name] = view.design.find(instance[1]["D"]) if instance and "D" in instance[1] else None
        if None in inputs.values():
            print(f"FAIL {register}: no D input in the {[n for n, v in inputs.items() if v is None][0]} netlist")
            failures += 1
            continue
        leaves = set()
        for name, view in views.items():
            leaves |= view.leaves(inputs[name])
        bad = [leaf for leaf in leaves if leaf[0] in ("floating", "contention")]
        if bad:
            print(f"FAIL {register}: input cone reaches {bad[0][0]} net {bad[0][1]}")
            failures += 1
            continue
        values, mask, kind = patterns_for(leaves, args.exhaustive, args.patterns, args.seed)
        result = {name: view.value(inputs[name], values, mask) for name, view in views.items()}
        before = result["before"] == result["reference"]
        after = result["after"] == result["reference"]
        expected_before = register not in args.target
        status = "PASS" if after and before == expected_before else "FAIL"
        failures += status == "FAIL"
        print(f"{status} {register}: before the change {'equal' if before else 'differs'}, "
              f"after it {'equal' if after else 'differs'} ({len(leaves)} leaves, {kind} patterns)")
    missing = [target for target in args.target if target not in original.instances]
    for target in missing:
        print(f"FAIL {target}: no such register in the routed netlist")
    failures += len(missing)
    spares = len(used_spares)
    rewired = len(changed_instances) - spares
    print(f"{'FAIL' if failures else 'PASS'}: {len(registers)} registers compared, {failures} failing; "
          f"{spares} spare cells and {rewired} existing instances changed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
