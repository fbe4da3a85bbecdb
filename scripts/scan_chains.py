#!/usr/bin/env python3
import argparse
import json
import re
import sys

from netlist import Library, Netlist, read_verilog

BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]")
LOCKUP = re.compile(r"^DLL")
LATCH = re.compile(r"^(DLL|DHL)")
CLOCK_GATE = re.compile(r"^ICG")
AND2 = re.compile(r"^AND2x")
PORT_BIT = re.compile(r"^(\w+)\[(\d+)\]$")


def base(cell):
    return re.sub(r"_ASAP7_75t_\w+$", "", cell)


def index_of(name):
    match = PORT_BIT.match(name)
    return int(match.group(2)) if match else None


class Tracer:
    def __init__(self, netlist, blocks):
        self.netlist = netlist
        self.blocks = blocks
        self.clock_roots = {}
        self.enable = self.enable_nets()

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
        self.clock_roots[start] = (root, gates[0] if gates else None, "fall" if inverted else "rise")
        return self.clock_roots[start]

    # scan sinks reached from a net through buffers, inverters and scan_en gates
    def sinks(self, net):
        found = []
        pending = [(net, 0, [])]
        seen = set()
        while pending:
            net, inverted, gates = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.netlist.loads.get(net, []):
                if not instance:
                    if pin.startswith("scan_out["):
                        found.append(("port", pin, inverted, gates))
                    continue
                cell = self.cell(instance)
                if BUFFER.match(cell) or INVERTER.match(cell):
                    out = self.output_net(instance, "Y")
                    if out is not None:
                        pending.append((out, inverted ^ bool(INVERTER.match(cell)), gates))
                elif SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", instance, inverted, gates))
                elif LATCH.match(cell) and pin == "D":
                    found.append(("lockup", instance, inverted, gates))
                elif AND2.match(cell) and pin in ("A", "B"):
                    other = self.netlist.net(instance, "B" if pin == "A" else "A")
                    if self.enable.get(other) == 0:
                        out = self.output_net(instance, "Y")
                        if out is not None:
                            pending.append((out, inverted, gates + [instance]))
                elif self.netlist.instances[instance][0] in self.blocks and pin.startswith("scan_in["):
                    found.append(("block", f"{instance}/{pin}", inverted, gates))
        return found

    def element(self, kind, instance, si_inverted):
        master = self.netlist.instances[instance][0]
        root, gate, edge = self.clock_root(self.netlist.net(instance, "CLK"))
        return {"name": instance, "cell": master, "kind": kind, "clock": root, "gate": gate, "edge": edge,
                "si_inverted": bool(si_inverted)}

    # one path from a scan input port to a scan output port or a block's scan input
    def trace(self, port):
        net = self.netlist.port_net(port)
        inverted = 0
        path = {"scan_in": port, "elements": [], "gates": [], "end": None, "inverted": False, "errors": []}
        visited = set()
        while True:
            found = self.sinks(net)
            if not found:
                path["errors"].append(f"broken after {path['elements'][-1]['name'] if path['elements'] else port}")
                return path
            if len(found) > 1:
                names = ", ".join(sink[1] for sink in found)
                path["errors"].append(f"fork after {path['elements'][-1]['name'] if path['elements'] else port}: {names}")
                return path
            kind, name, step_inverted, gates = found[0]
            inverted ^= step_inverted
            path["gates"] += gates
            if kind in ("port", "block"):
                path["end"] = name
                path["end_kind"] = kind
                path["inverted"] = bool(inverted)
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
    tracer = Tracer(netlist, set(blocks))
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

    # every scan flop in exactly one chain
    chained = {e["name"] for chain in chains for e in chain["elements"]}
    loose = sorted(name for name, (master, _) in netlist.instances.items()
                   if SCAN_FLOP.match(base(master)) and name not in chained)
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
        feed.update(name=f"feed{port}", block=instance, block_chain=k, scan_out=f"scan_out[{port}]",
                    inverted_in=feed["inverted"])
        if feed["end"] != f"{instance}/scan_in[{k}]":
            feed["errors"].append(f"reaches {feed['end']}, expected {instance}/scan_in[{k}]")
        back = tracer.sinks(netlist.net(instance, f"scan_out[{k}]"))
        if len(back) != 1 or back[0][0] != "port" or back[0][1] != f"scan_out[{port}]":
            feed["errors"].append(f"{instance}/scan_out[{k}] reaches {[s[1] for s in back] or 'nothing'}, "
                                  f"expected scan_out[{port}]")
        else:
            feed["inverted_out"] = bool(back[0][2])
            feed["gates"] += back[0][3]
        if master in block_chains:
            inner = block_chains[master]["chains"][k]
            feed["length"] = inner["length"]
            feed["inverted"] = feed["inverted_in"] ^ inner["inverted"] ^ feed.get("inverted_out", False)
        errors += [f"{feed['scan_in']}: {e}" for e in feed["errors"]]
    for port, (instance, k) in sorted(expected_feeds.items()):
        errors.append(f"scan_in[{port}] does not reach {instance}/scan_in[{k}]")
    if block_instances and not block_chains:
        errors.append("no chain description of the blocks below")

    description = {"design": args.top, "netlist": args.netlist, "chains": chains, "feeds": feeds,
                   "scan_in_width": len(scan_inputs), "scan_out_width": len(scan_outputs), "errors": errors}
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
    lines += ["", f"errors: {len(errors)}"] + [f"  {e}" for e in errors]
    with open(args.text, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    for chain in chains:
        print(f"{chain['name']} {chain['scan_in']} -> {chain['end']}: {chain['length']} flops, "
              f"{len(chain['lockups'])} lockups, {'inverting' if chain['inverted'] else 'true'}")
    if feeds:
        print(f"feeds through blocks: {len([f for f in feeds if not f['errors']])} of {len(feeds)} straight")
    for error in errors:
        print(f"error: {error}")
    print(f"SCAN CHAINS {'FAIL' if errors else 'PASS'}: {args.top}, {len(chains)} chains, "
          f"lengths {min(lengths) if lengths else 0} to {max(lengths) if lengths else 0}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
