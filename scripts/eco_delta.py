#!/usr/bin/env python3
"""Netlist delta of a functional ECO, from two syntheses.

Registers are paired by name. Each net of both syntheses is simulated over the same random patterns, drawn
for each register output, macro output and port by its name, so a register whose inputs read other values
has changed logic. The final equivalence proof, not this comparison, shows the ECO correct.
"""
import argparse
import random
import re
import sys

import netlist
from scan_chains import read_functions

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")


def base_function(master):
    """the cell's function without its drive strength and threshold"""
    match = re.match(r"^([A-Za-z0-9]+?)(x\d+p?\d*|xp\d+)?(f)?_ASAP7_75t_(R|L|SL)$", master)
    return match.group(1) if match else master


class Simulation:
    """values of every net over random patterns, one bit a pattern, from the named leaves"""

    def __init__(self, design, functions, is_sequential, patterns, seed):
        self.design = design
        self.functions = functions
        self.is_sequential = is_sequential
        self.mask = (1 << patterns) - 1
        self.patterns = patterns
        self.seed = seed
        self.memo = {}

    def leaf(self, key):
        return random.Random(f"{self.seed}:{key}").getrandbits(self.patterns)

    def evaluate(self, tree, values):
        kind, *rest = tree
        if kind == "pin":
            return values[rest[0]]
        if kind == "const":
            return self.mask if rest[0] else 0
        if kind == "not":
            return self.mask ^ self.evaluate(rest[0], values)
        if kind == "xor":
            return self.evaluate(rest[0], values) ^ self.evaluate(rest[1], values)
        result = self.mask if kind == "and" else 0
        for term in rest[0]:
            if kind == "and":
                result &= self.evaluate(term, values)
            else:
                result |= self.evaluate(term, values)
        return result

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            value, pending = self.value(current)
            if pending:
                stack.extend(pending)
                continue
            self.memo[current] = value
            stack.pop()
        return self.memo[net]

    def value(self, net):
        if net.startswith("1'b"):
            return (self.mask if net[3:] == "1" else 0), []
        driver = self.design.driver(net)
        if driver is None:
            return 0, []
        instance, pin = driver
        if instance == "":
            return self.leaf(("port", pin)), []
        master, connections = self.design.instances[instance]
        if self.is_sequential(master):
            return self.leaf(("state", instance, pin)), []
        function = self.functions.get(re.sub(r"_ASAP7_75t_\w+$", "", master))
        if function is None or pin not in function["outputs"]:
            raise SystemExit(f"no function for {master}/{pin}")
        inputs = {p: connections.get(p, "1'b0") for p in function["inputs"]}
        pending = [n for n in inputs.values() if n not in self.memo and not n.startswith("1'b")]
        if pending:
            return None, pending
        values = {p: self.of(n) if n.startswith("1'b") else self.memo[n] for p, n in inputs.items()}
        return self.evaluate(function["outputs"][pin].tree, values), []


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="synthesis of the released RTL")
    parser.add_argument("--new", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--routed", required=True, help="netlist of the released layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--liberty", action="append", default=[], help="cell functions")
    parser.add_argument("--patterns", type=int, default=65536)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True, help="Tcl file of the delta")
    args = parser.parse_args()

    library = netlist.Library()
    for lef in args.lef:
        library.add_lef(lef)
    macros = {cell for cell in library.pins if not cell.endswith(("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL"))}

    def is_sequential(master):
        return bool(SEQUENTIAL.match(master)) or master in macros

    old = netlist.Netlist(netlist.read_verilog(args.old)[args.top], library)
    new = netlist.Netlist(netlist.read_verilog(args.new)[args.top], library)
    routed_instances = netlist.read_verilog(args.routed)[args.top].instances
    functions = read_functions(args.liberty)
    old_signatures = Simulation(old, functions, is_sequential, args.patterns, args.seed)
    new_signatures = Simulation(new, functions, is_sequential, args.patterns, args.seed)

    def input_signatures(design, signatures, instance):
        master, connections = design.instances[instance]
        return {p: signatures.of(n) for p, n in connections.items() if design.library.direction(master, p) == "input"}

    old_state = {name for name, (master, _) in old.instances.items() if is_sequential(master)}
    new_state = {name for name, (master, _) in new.instances.items() if is_sequential(master)}
    removed = sorted(old_state - new_state)
    added = sorted(new_state - old_state)
    changed = sorted(name for name in old_state & new_state
                     if input_signatures(old, old_signatures, name) != input_signatures(new, new_signatures, name))

    # output ports must keep their logic, as the change adds none
    changed_outputs = sorted(bit for bit in new.module.port_bits("output")
                             if new_signatures.of(new.port_net(bit)) != old_signatures.of(old.port_net(bit)))
    if removed or changed_outputs:
        print(f"registers removed: {removed}; outputs changed: {changed_outputs}", file=sys.stderr)
        return 1

    # old nets by signature, where the routed layout still holds their driver with the same function
    reusable = {}
    for net in old.drivers:
        driver = old.driver(net)
        if driver is None or driver[0] == "":
            continue
        instance, pin = driver
        master = old.instances[instance][0]
        if instance in routed_instances and base_function(routed_instances[instance][0]) == base_function(master):
            reusable.setdefault(old_signatures.of(net), (instance, pin))

    # the new registers' cones
    cells = []
    new_nets = {}
    copied = {}

    def spec(net):
        if net.startswith("1'b"):
            return f"const {net[3:]}"
        driver = new.driver(net)
        if driver is None:
            raise SystemExit(f"undriven net {net} in the new synthesis")
        instance, pin = driver
        if instance == "":
            return f"port {{{pin}}}"
        master = new.instances[instance][0]
        if is_sequential(master):
            return f"inst {{{instance}}} {pin}"
        signature = new_signatures.of(net)
        if signature in reusable:
            old_instance, old_pin = reusable[signature]
            return f"inst {{{old_instance}}} {old_pin}"
        if instance not in copied:
            copy(instance)
        return f"net {new_nets[net]}"

    def copy(instance):
        master, connections = new.instances[instance]
        copied[instance] = f"eco_cell_{len(copied)}"
        for pin, net in connections.items():
            if library.direction(master, pin) == "output":
                new_nets[net] = f"eco_net_{len(new_nets)}"
        pins = []
        for pin, net in sorted(connections.items()):
            if library.direction(master, pin) == "output":
                pins.append(f"{pin} {{net {new_nets[net]}}}")
            else:
                pins.append(f"{pin} {{{spec(net)}}}")
        cells.append(f"  {{{copied[instance]} {master} {{{' '.join(pins)}}}}}")

    registers = []
    for name in added:
        master, connections = new.instances[name]
        pins = []
        for pin, net in sorted(connections.items()):
            if library.direction(master, pin) == "input" and pin != "CLK":
                pins.append(f"{pin} {{{spec(net)}}}")
        registers.append(f"  {{{{{name}}} {master} {{{' '.join(pins)}}}}}")

    with open(args.out, "w") as out:
        out.write("# generated by scripts/eco_delta.py from the old and new syntheses; do not edit\n")
        out.write("set eco_changed_registers {\n" + "".join(f"  {{{name}}}\n" for name in changed) + "}\n")
        out.write("set eco_new_registers {\n" + "\n".join(registers) + "\n}\n")
        out.write("set eco_cells {\n" + "\n".join(cells) + "\n}\n")
    print(f"registers: {len(added)} new, {len(changed)} changed; cells copied: {len(cells)}, "
          f"nets taken from the layout: {sum(1 for c in cells for _ in re.finditer('inst ', c))}")
    for name in changed:
        print(f"changed: {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
