#!/usr/bin/env python3
import argparse
import fnmatch
import json
import re
import sys

from netlist import Library, Netlist, read_text, read_verilog

BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]")
LOCKUP = re.compile(r"^DLL")
LATCH = re.compile(r"^(DLL|DHL)")
CLOCK_GATE = re.compile(r"^ICG")
AND2 = re.compile(r"^AND2x")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ICG|ASYNC)")
PORT_BIT = re.compile(r"^(\w+)\[(\d+)\]$")


def base(cell):
    return re.sub(r"_ASAP7_75t_\w+$", "", cell)


def index_of(name):
    match = PORT_BIT.match(name)
    return int(match.group(2)) if match else None


# three-valued logic, None for a value not known in shift
def logic_and(values):
    if 0 in values:
        return 0
    return None if None in values else 1


def logic_or(values):
    if 1 in values:
        return 1
    return None if None in values else 0


class Expression:
    """a Liberty pin function"""

    TOKEN = re.compile(r"\s*(\w+|\S)")

    def __init__(self, text):
        self.text = text
        self.items = self.TOKEN.findall(text)
        self.position = 0
        self.tree = self.disjunction()
        if self.position != len(self.items):
            raise SyntaxError(f"function \"{text}\": unexpected '{self.items[self.position]}'")

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def take(self):
        self.position += 1
        return self.items[self.position - 1]

    def disjunction(self):
        terms = [self.conjunction()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.conjunction())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def conjunction(self):
        terms = [self.exclusive()]
        while True:
            if self.peek() in ("*", "&"):
                self.take()
            elif self.peek() is None or not (self.peek() in ("(", "!") or re.match(r"\w", self.peek())):
                break
            terms.append(self.exclusive())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def exclusive(self):
        tree = self.unary()
        while self.peek() == "^":
            self.take()
            tree = ("xor", tree, self.unary())
        return tree

    def unary(self):
        if self.peek() == "!":
            self.take()
            return ("not", self.unary())
        tree = self.primary()
        while self.peek() == "'":
            self.take()
            tree = ("not", tree)
        return tree

    def primary(self):
        item = self.take() if self.peek() is not None else None
        if item == "(":
            tree = self.disjunction()
            if self.take() != ")":
                raise SyntaxError(f"function \"{self.text}\": unbalanced parentheses")
            return tree
        if item in ("0", "1"):
            return ("const", int(item))
        if item is None or not re.match(r"\w", item):
            raise SyntaxError(f"function \"{self.text}\": unexpected '{item}'")
        return ("pin", item)

    def evaluate(self, values, tree=None):
        kind, *rest = tree or self.tree
        if kind == "pin":
            return values.get(rest[0])
        if kind == "const":
            return rest[0]
        if kind == "not":
            value = self.evaluate(values, rest[0])
            return None if value is None else 1 - value
        if kind == "xor":
            first, second = self.evaluate(values, rest[0]), self.evaluate(values, rest[1])
            return None if first is None or second is None else first ^ second
        values_of = [self.evaluate(values, term) for term in rest[0]]
        return logic_and(values_of) if kind == "and" else logic_or(values_of)


# output functions of the logic cells, by cell name without its threshold
def read_functions(paths):
    cell_start = re.compile(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{')
    pin_start = re.compile(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{')
    functions = {}
    for path in paths:
        text = read_text(path)
        cells = list(cell_start.finditer(text))
        for number, cell in enumerate(cells):
            body = text[cell.end():cells[number + 1].start() if number + 1 < len(cells) else len(text)]
            name = base(cell.group(1))
            if SEQUENTIAL.match(name) or re.search(r"\b(ff|latch|statetable)\s*\(", body):
                continue
            pins = list(pin_start.finditer(body))
            inputs, outputs = [], {}
            for index, pin in enumerate(pins):
                segment = body[pin.end():pins[index + 1].start() if index + 1 < len(pins) else len(body)]
                direction = re.search(r'\bdirection\s*:\s*"?(\w+)', segment)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', segment)
                if direction and direction.group(1) == "input":
                    inputs.append(pin.group(1))
                elif direction and direction.group(1) == "output" and function:
                    outputs[pin.group(1)] = Expression(function.group(1))
            if outputs:
                functions[name] = {"inputs": inputs, "outputs": outputs}
    return functions


class Tracer:
    def __init__(self, netlist, blocks, functions=None, holds=None):
        self.netlist = netlist
        self.blocks = blocks
        self.clock_roots = {}
        self.shift_clocks = {}
        self.enable = self.enable_nets()
        self.functions = functions or {}
        self.shift = self.shift_state(holds or {}) if self.functions else {}

    def cell(self, instance):
        return base(self.netlist.instances[instance][0])

    def output_net(self, instance, pin):
        return self.netlist.net(instance, pin)

    # nets that carry scan_en, with their polarity
    def enable_nets(self):
        start = self.netlist.port_net("scan_en")
        polarity = {start: 0}
        pending = [start]
        while pending:
            net = pending.pop()
            for instance, pin in self.netlist.loads.get(net, []):
                if not instance:
                    continue
                cell = self.cell(instance)
                if BUFFER.match(cell) or INVERTER.match(cell):
                    out = self.output_net(instance, "Y")
                    if out is not None and out not in polarity:
                        polarity[out] = polarity[net] ^ bool(INVERTER.match(cell))
                        pending.append(out)
        return polarity

    # clock source of a clock pin, through buffers, inverters and clock gates
    def clock_root(self, net):
        if net in self.clock_roots:
            return self.clock_roots[net]
        start, gates, inverted = net, [], 0
        while True:
            driver = self.netlist.driver(net)
            if driver is None:
                root = "undriven" if not self.netlist.drivers.get(net) else "several drivers"
                break
            instance, pin = driver
            if not instance:
                root = pin
                break
            cell = self.cell(instance)
            if BUFFER.match(cell) or INVERTER.match(cell):
                inverted ^= bool(INVERTER.match(cell))
                net = self.netlist.net(instance, "A")
            elif CLOCK_GATE.match(cell):
                gates.append(instance)
                net = self.netlist.net(instance, "CLK")
            else:
                root = instance
                break
        source = f"{instance}/{pin}" if root == instance else root
        self.clock_roots[start] = (root, gates[0] if gates else None, "fall" if inverted else "rise", source)
        return self.clock_roots[start]

    # nets held constant in shift: scan_en high, the held ports, and what follows from them through logic
    def shift_state(self, holds):
        known = {"1'b0": 0, "1'b1": 1, self.netlist.port_net("scan_en"): 1}
        for port, value in holds.items():
            known[self.netlist.port_net(port)] = value
        pending = list(known)
        for instance, (master, _) in self.netlist.instances.items():
            function = self.functions.get(base(master))
            if function and not function["inputs"]:
                for pin, expression in function["outputs"].items():
                    net = self.netlist.net(instance, pin)
                    if net is not None and net not in known:
                        known[net] = expression.evaluate({})
                        pending.append(net)
        while pending:
            net = pending.pop()
            for instance, _ in self.netlist.loads.get(net, []):
                function = self.functions.get(self.cell(instance)) if instance else None
                if function is None:
                    continue
                values = self.pin_values(instance, function, known)
                for pin, expression in function["outputs"].items():
                    target = self.netlist.net(instance, pin)
                    if target is None or target in known:
                        continue
                    value = expression.evaluate(values)
                    if value is not None:
                        known[target] = value
                        pending.append(target)
        return known

    def pin_values(self, instance, function, known):
        return {pin: known.get(self.netlist.net(instance, pin)) for pin in function["inputs"]}

    # whether an output of a logic cell follows one of its inputs in shift: None, or 1 where it inverts
    def passes(self, instance, pin, output):
        function = self.functions.get(self.cell(instance))
        if function is None or pin not in function["inputs"] or output not in function["outputs"]:
            return None
        values = self.pin_values(instance, function, self.shift)
        # every input on the same net as the pin takes its value
        net = self.netlist.net(instance, pin)
        same = [other for other in function["inputs"] if self.netlist.net(instance, other) == net]
        expression = function["outputs"][output]
        low = expression.evaluate({**values, **{other: 0 for other in same}})
        high = expression.evaluate({**values, **{other: 1 for other in same}})
        return low if low is not None and high is not None and low != high else None

    def follow(self, instance, pin):
        function = self.functions.get(self.cell(instance))
        found = []
        for output in function["outputs"] if function else []:
            inverts = self.passes(instance, pin, output)
            net = self.netlist.net(instance, output)
            if inverts is not None and net is not None:
                found.append((net, inverts))
        return found

    # the source that clocks a pin in shift, through every cell that passes exactly one of its inputs
    def shift_clock(self, net):
        if net in self.shift_clocks:
            return self.shift_clocks[net]
        start, inverted, seen = net, 0, set()
        while True:
            driver = self.netlist.driver(net)
            if driver is None:
                source = "undriven" if not self.netlist.drivers.get(net) else "several drivers"
                break
            if net in seen:
                source = "loop"
                break
            seen.add(net)
            instance, pin = driver
            if not instance:
                source = pin
                break
            if CLOCK_GATE.match(self.cell(instance)):
                net = self.netlist.net(instance, "CLK")
                continue
            function = self.functions.get(self.cell(instance))
            passing = [(input_pin, self.passes(instance, input_pin, pin)) for input_pin in function["inputs"]] \
                if function else []
            passing = [(input_pin, inverts) for input_pin, inverts in passing if inverts is not None]
            if len(passing) != 1:
                source = f"{instance}/{pin}"
                break
            inverted ^= passing[0][1]
            net = self.netlist.net(instance, passing[0][0])
        self.shift_clocks[start] = (source, "fall" if inverted else "rise")
        return self.shift_clocks[start]

    # scan sinks reached from a net through buffers, inverters and scan_en gates, with the nets passed; with
    # open logic, through every cell that passes the data in shift as well
    def sinks(self, net, open_logic=False):
        found = []
        pending = [(net, 0, [], [net])]
        seen = set()
        while pending:
            net, inverted, gates, nets = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.netlist.loads.get(net, []):
                if not instance:
                    if pin.startswith("scan_out["):
                        found.append(("port", pin, inverted, gates, nets))
                    continue
                cell = self.cell(instance)
                if BUFFER.match(cell) or INVERTER.match(cell):
                    out = self.output_net(instance, "Y")
                    if out is not None:
                        pending.append((out, inverted ^ bool(INVERTER.match(cell)), gates, nets + [out]))
                elif SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", instance, inverted, gates, nets))
                elif LATCH.match(cell) and pin == "D":
                    found.append(("lockup", instance, inverted, gates, nets))
                elif AND2.match(cell) and pin in ("A", "B") and \
                        self.enable.get(self.netlist.net(instance, "B" if pin == "A" else "A")) == 0:
                    out = self.output_net(instance, "Y")
                    if out is not None:
                        pending.append((out, inverted, gates + [instance], nets + [out]))
                elif self.netlist.instances[instance][0] in self.blocks and pin.startswith("scan_in["):
                    found.append(("block", f"{instance}/{pin}", inverted, gates, nets))
                elif open_logic:
                    for out, inverts in self.follow(instance, pin):
                        pending.append((out, inverted ^ inverts, gates + [instance], nets + [out]))
        return found

    def element(self, kind, instance, si_inverted):
        master = self.netlist.instances[instance][0]
        clock_net = self.netlist.net(instance, "CLK")
        root, gate, edge, source = self.clock_root(clock_net)
        in_pin, out_pin = ("SI", "QN") if kind == "flop" else ("D", "Q")
        element = {"name": instance, "cell": master, "kind": kind, "clock": root, "gate": gate, "edge": edge,
                   "si_inverted": bool(si_inverted), "clock_pin": source, "in_pin": in_pin, "out_pin": out_pin,
                   "in_net": self.netlist.net(instance, in_pin)}
        if self.functions:
            element["shift_clock"], element["shift_edge"] = self.shift_clock(clock_net)
        return element

    # one path from a scan input port to a scan output port or a block's scan input; the ports' own
    # wiring may pass any cell that passes the data in shift
    def trace(self, port):
        net = self.netlist.port_net(port)
        inverted = 0
        path = {"scan_in": port, "elements": [], "gates": [], "end": None, "inverted": False, "errors": []}
        visited = set()
        while True:
            found = self.sinks(net, open_logic=not path["elements"])
            if not found and path["elements"] and self.functions:
                found = self.sinks(net, open_logic=True)
            if not found:
                path["errors"].append(f"broken after {path['elements'][-1]['name'] if path['elements'] else port}")
                return path
            if len(found) > 1:
                names = ", ".join(sink[1] for sink in found)
                path["errors"].append(f"fork after {path['elements'][-1]['name'] if path['elements'] else port}: {names}")
                return path
            kind, name, step_inverted, gates, nets = found[0]
            inverted ^= step_inverted
            path["gates"] += gates
            if not path["elements"]:
                path["in_nets"], path["in_gates"] = nets, gates
            if kind in ("port", "block"):
                path["end"] = name
                path["end_kind"] = kind
                path["inverted"] = bool(inverted)
                path["out_nets"], path["out_gates"] = nets, gates
                return path
            if name in visited:
                path["errors"].append(f"loop at {name}")
                return path
            visited.add(name)
            path["elements"].append(self.element(kind, name, inverted))
            if kind == "flop":
                inverted ^= 1
                net = self.netlist.net(name, "QN")
            else:
                net = self.netlist.net(name, "Q")
            if net is None:
                path["errors"].append(f"{name} has no output net")
                return path


def check_chain(chain, end_lockup):
    errors = []
    previous = None
    lockup_since = False
    for element in chain["elements"]:
        if element["kind"] == "lockup":
            lockup_since = True
            if previous is not None and element["clock"] != previous["clock"]:
                errors.append(f"lockup {element['name']} is not on the clock of {previous['name']}")
            if not LOCKUP.match(base(element["cell"])):
                errors.append(f"lockup {element['name']} is a {element['cell']}, not a DLLx1")
            continue
        if element["edge"] != "rise" or base(element["cell"]).startswith("SDFL"):
            errors.append(f"{element['name']} is clocked on the falling edge")
        if previous is not None and element["clock"] != previous["clock"] and not lockup_since:
            errors.append(f"{previous['name']} ({previous['clock']}) -> {element['name']} ({element['clock']}) "
                          "without a lockup latch")
        previous = element
        lockup_since = False
    if end_lockup and (not chain["elements"] or chain["elements"][-1]["kind"] != "lockup"):
        errors.append("does not end in a lockup latch")
    return errors


def main():
    parser = argparse.ArgumentParser(description="trace the scan chains of a placed or routed netlist")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", default=[], help="cell and macro views, for pin directions")
    parser.add_argument("--block", action="append", default=[], help="netlist of a block below, for its pins")
    parser.add_argument("--block-chains", action="append", default=[], help="chain description of a block below")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--balance", type=float, default=0.02)
    parser.add_argument("--end-lockup", action="store_true")
    parser.add_argument("--liberty", action="append", default=[],
                        help="cell functions, so that the ports' wiring may pass any logic open in shift")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held in shift besides scan_en")
    parser.add_argument("--spare", action="append", default=[],
                        help="instance name pattern of spare scan flops, which must be in no chain")
    parser.add_argument("--json", required=True)
    parser.add_argument("--text", required=True)
    args = parser.parse_args()

    library = Library()
    for path in args.lef:
        library.add_lef(path)
    blocks = {}
    for path in args.block:
        for module in read_verilog(path).values():
            library.add_module(module)
            blocks[module.name] = module
    modules = read_verilog(args.netlist)
    if args.top not in modules:
        sys.exit(f"no module {args.top} in {args.netlist}")
    netlist = Netlist(modules[args.top], library)
    holds = {}
    for item in args.hold:
        port, _, value = item.partition("=")
        if value not in ("0", "1", "1'b0", "1'b1") or not netlist.drivers.get(netlist.port_net(port)):
            sys.exit(f"--hold {item}: expected an input port and 0 or 1")
        holds[port] = int(value[-1])
    functions = read_functions(args.liberty)
    if args.liberty and not functions:
        sys.exit(f"no cell functions in {' '.join(args.liberty)}")
    tracer = Tracer(netlist, set(blocks), functions, holds)
    block_chains = {}
    for path in args.block_chains:
        with open(path) as handle:
            description = json.load(handle)
        block_chains[description["design"]] = description

    errors = []
    scan_inputs = sorted(netlist.module.bits("scan_in"), key=index_of)
    scan_outputs = sorted(netlist.module.bits("scan_out"), key=index_of)
    chains, feeds = [], []
    for port in scan_inputs:
        path = tracer.trace(port)
        if path["elements"] or path["errors"] or path.get("end_kind") == "port":
            chains.append(path)
        else:
            feeds.append(path)

    # the level's own chains
    for number, chain in enumerate(chains):
        chain["name"] = f"chain{number}"
        flops = [e for e in chain["elements"] if e["kind"] == "flop"]
        chain["length"] = len(flops)
        chain["lockups"] = [e["name"] for e in chain["elements"] if e["kind"] == "lockup"]
        chain["clocks"] = sorted({e["clock"] for e in flops})
        if not chain["errors"] and chain["end"] != f"scan_out[{index_of(chain['scan_in'])}]":
            chain["errors"].append(f"ends at {chain['end']}, not at scan_out[{index_of(chain['scan_in'])}]")
        if not chain["errors"]:
            chain["errors"] += check_chain(chain, args.end_lockup)
        if chain["scan_in"] not in [f"scan_in[{i}]" for i in range(args.chains)]:
            chain["errors"].append("a level's own chain on a port past its first ones")
        errors += [f"{chain['name']} ({chain['scan_in']}): {e}" for e in chain["errors"]]
    if len(chains) != args.chains:
        errors.append(f"{len(chains)} chains, expected {args.chains}")
    lengths = [chain["length"] for chain in chains if not chain["errors"]]
    if lengths and min(lengths) > 0 and (max(lengths) - min(lengths)) / min(lengths) > args.balance:
        errors.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than {args.balance:.0%}")

    # every scan flop in exactly one chain, but for the spare ones, which are in none
    chained = {e["name"] for chain in chains for e in chain["elements"]}
    spares = sorted(name for name, (master, _) in netlist.instances.items()
                    if SCAN_FLOP.match(base(master)) and any(fnmatch.fnmatchcase(name, p) for p in args.spare))
    for name in spares:
        if name in chained:
            errors.append(f"spare scan flop {name} is in a chain")
    loose = sorted(name for name, (master, _) in netlist.instances.items()
                   if SCAN_FLOP.match(base(master)) and name not in chained and name not in spares)
    if loose:
        errors.append(f"{len(loose)} scan flops in no chain, first {loose[0]}")

    # feeds through the blocks: port 8 s + 8 + k to pin k of the s-th block and back out
    block_instances = sorted((name for name, (master, _) in netlist.instances.items() if master in blocks),
                             key=lambda name: [int(t) if t.isdigit() else t for t in re.split(r"(\d+)", name)])
    expected_feeds = {}
    for number, instance in enumerate(block_instances):
        master = netlist.instances[instance][0]
        width = len(blocks[master].bits("scan_in"))
        for k in range(width):
            expected_feeds[args.chains + number * width + k] = (instance, k)
    for feed in feeds:
        port = index_of(feed["scan_in"])
        feed["errors"] = []
        if port not in expected_feeds:
            feed["errors"].append(f"reaches {feed['end']}, which no channel expects")
            errors.append(f"{feed['scan_in']}: {feed['errors'][-1]}")
            continue
        instance, k = expected_feeds.pop(port)
        master = netlist.instances[instance][0]
        inner = block_chains[master]["chains"][k] if master in block_chains else None
        out_pin = inner["end"] if inner and inner.get("end") else f"scan_out[{k}]"
        feed.update(name=f"feed{port}", block=instance, block_master=master, block_chain=k,
                    scan_out=f"scan_out[{port}]", inverted_in=feed["inverted"], in_pin=f"scan_in[{k}]",
                    out_pin=out_pin)
        if feed["end"] != f"{instance}/scan_in[{k}]":
            feed["errors"].append(f"reaches {feed['end']}, expected {instance}/scan_in[{k}]")
        back = tracer.sinks(netlist.net(instance, out_pin), open_logic=True)
        if len(back) != 1 or back[0][0] != "port" or back[0][1] != f"scan_out[{port}]":
            feed["errors"].append(f"{instance}/{out_pin} reaches {[s[1] for s in back] or 'nothing'}, "
                                  f"expected scan_out[{port}]")
            feed["out_nets"], feed["out_gates"] = [], []
        else:
            feed["inverted_out"] = bool(back[0][2])
            feed["gates"] += back[0][3]
            feed["out_nets"], feed["out_gates"] = back[0][4], back[0][3]
        if inner:
            feed["length"] = inner["length"]
            feed["inverted"] = feed["inverted_in"] ^ inner["inverted"] ^ feed.get("inverted_out", False)

            # the block's clock pins, traced on at this level
            feed["block_clocks"] = {}
            for element in inner["elements"]:
                net = netlist.net(instance, element["clock"])
                if element["clock"] in feed["block_clocks"] or net is None:
                    continue
                root, gate, edge, source = tracer.clock_root(net)
                feed["block_clocks"][element["clock"]] = {"clock": root, "gate": gate, "edge": edge,
                                                          "clock_pin": source}
                if tracer.functions:
                    clock = feed["block_clocks"][element["clock"]]
                    clock["shift_clock"], clock["shift_edge"] = tracer.shift_clock(net)
        errors += [f"{feed['scan_in']}: {e}" for e in feed["errors"]]
    for port, (instance, k) in sorted(expected_feeds.items()):
        errors.append(f"scan_in[{port}] does not reach {instance}/scan_in[{k}]")
    if block_instances and not block_chains:
        errors.append("no chain description of the blocks below")

    # wires at the ports that load more than the next cell on the path
    for path in chains + feeds:
        path["branches"] = {net: len(netlist.loads.get(net, [])) for net in path.get("in_nets", []) +
                            path.get("out_nets", []) if len(netlist.loads.get(net, [])) > 1}

    description = {"design": args.top, "netlist": args.netlist, "chains": chains, "feeds": feeds,
                   "scan_in_width": len(scan_inputs), "scan_out_width": len(scan_outputs),
                   "functions": bool(tracer.functions), "holds": holds, "errors": errors}
    if args.spare:
        description["spare_flops"] = spares
    with open(args.json, "w") as handle:
        json.dump(description, handle, indent=1)

    # readable form
    lines = [f"scan chains of {args.top} in {args.netlist}", ""]
    lines.append(f"{'chain':8} {'in':12} {'out':12} {'length':>6} {'lockups':>7} {'inverted':>8}  clocks")
    for chain in chains:
        lines.append(f"{chain['name']:8} {chain['scan_in']:12} {str(chain['end']):12} {chain['length']:6} "
                     f"{len(chain['lockups']):7} {'yes' if chain['inverted'] else 'no':>8}  {' '.join(chain['clocks'])}")
    if feeds:
        lines += ["", f"{'feed':8} {'in':12} {'block pin':28} {'out':12} {'length':>6} {'inverted':>8}"]
        for feed in feeds:
            pin = f"{feed.get('block', '?')}/scan_in[{feed.get('block_chain', '?')}]"
            lines.append(f"{feed.get('name', '?'):8} {feed['scan_in']:12} {pin:28} {feed.get('scan_out', '?'):12} "
                         f"{feed.get('length', '?'):>6} {'yes' if feed['inverted'] else 'no':>8}")
    for chain in chains:
        lines += ["", f"{chain['name']}: {chain['scan_in']} -> {chain['end']}, gates {' '.join(chain['gates'])}",
                  f"  {'#':>4} {'element':48} {'cell':22} {'SI':4} clock"]
        position = 0
        for element in chain["elements"]:
            label = "" if element["kind"] == "flop" else "lockup"
            if element["kind"] == "flop":
                position += 1
            clock = element["clock"] + (f" via {element['gate']}" if element["gate"] else "")
            lines.append(f"  {position if not label else label:>4} {element['name']:48} {element['cell']:22} "
                         f"{'inv' if element['si_inverted'] else 'true':4} {clock}")
    if args.spare:
        lines += ["", f"spare scan flops, in no chain: {len(spares)}"] + [f"  {name}" for name in spares]
    lines += ["", f"errors: {len(errors)}"] + [f"  {e}" for e in errors]
    with open(args.text, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    for chain in chains:
        print(f"{chain['name']} {chain['scan_in']} -> {chain['end']}: {chain['length']} flops, "
              f"{len(chain['lockups'])} lockups, {'inverting' if chain['inverted'] else 'true'}")
    if feeds:
        print(f"feeds through blocks: {len([f for f in feeds if not f['errors']])} of {len(feeds)} straight")
    if args.spare:
        print(f"spare scan flops: {len(spares)}, in no chain: {len([n for n in spares if n not in chained])}")
    for error in errors:
        print(f"error: {error}")
    print(f"SCAN CHAINS {'FAIL' if errors else 'PASS'}: {args.top}, {len(chains)} chains, "
          f"lengths {min(lengths) if lengths else 0} to {max(lengths) if lengths else 0}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
