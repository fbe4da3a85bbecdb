#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

SCAN_FLOP = re.compile(r"^SDF[HL]")
LOCKUP = re.compile(r"^DLL")
BUFFER = re.compile(r"^(BUF|INV|HB)")
LEF_TOKEN = re.compile(r'"[^"]*"|#[^\n]*|\S+')
SECTIONS = {"REGIONS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "SCANCHAINS", "GROUPS",
            "NONDEFAULTRULES", "STYLES", "PROPERTYDEFINITIONS"}
NET_KEYWORDS = {"SHIELDNET", "XTALK", "NONDEFAULTRULE", "SOURCE", "FIXEDBUMP", "FREQUENCY", "ORIGINAL",
                "PATTERN", "ESTCAP", "WEIGHT", "PROPERTY"}
USES = {"SIGNAL", "POWER", "GROUND", "CLOCK", "TIEOFF", "ANALOG", "SCAN", "RESET"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
PUNCTUATION = {"(", ")", "*", "+", "-", ";"}
CONTROL_PORTS = ("scan_en", "test_mode")


class InputError(Exception):
    pass


def base(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


def plain(name):
    return name.replace("\\", "")


def scan_output(pin):
    return plain(pin).startswith("scan_out")


# lef: routing layers, vias, and each macro's class and pin directions
def read_lef(path, library):
    try:
        with open(path) as file:
            words = [word for word in LEF_TOKEN.findall(file.read()) if not word.startswith("#")]
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    position = 0

    def skip_statement():
        nonlocal position
        while position < len(words) and words[position] != ";":
            position += 1
        if position == len(words):
            raise InputError(f"{path}: statement without ';' at the end of the file")
        position += 1

    def skip_block():
        nonlocal position
        while position < len(words) and words[position] != "END":
            skip_statement()
        if position == len(words):
            raise InputError(f"{path}: PORT or OBS without END")
        position += 1

    def block_end(name):
        nonlocal position
        while position + 1 < len(words) and words[position:position + 2] != ["END", name]:
            position += 1
        if position + 1 >= len(words):
            raise InputError(f"{path}: {name} has no END")
        position += 2

    def macro(name):
        nonlocal position
        entry = {"class": None, "pins": {}}
        while True:
            if position >= len(words):
                raise InputError(f"{path}: macro {name} has no END")
            word = words[position]
            if word == "END":
                if words[position + 1:position + 2] != [name]:
                    raise InputError(f"{path}: unexpected END in macro {name}")
                position += 2
                return entry
            if word == "CLASS":
                entry["class"] = words[position + 1]
                skip_statement()
            elif word == "OBS":
                position += 1
                skip_block()
            elif word == "PIN":
                pin = words[position + 1]
                position += 2
                entry["pins"][pin] = pin_direction(name, pin)
            else:
                skip_statement()

    def pin_direction(name, pin):
        nonlocal position
        direction = None
        while True:
            if position >= len(words):
                raise InputError(f"{path}: pin {pin} of {name} has no END")
            word = words[position]
            if word == "END":
                if words[position + 1:position + 2] != [pin]:
                    raise InputError(f"{path}: unexpected END in pin {pin} of {name}")
                position += 2
                break
            if word == "PORT":
                position += 1
                skip_block()
                continue
            if word == "DIRECTION":
                direction = words[position + 1]
            skip_statement()
        if direction not in ("INPUT", "OUTPUT", "INOUT", "FEEDTHRU"):
            raise InputError(f"{path}: pin {pin} of {name} has no valid DIRECTION")
        return direction

    while position < len(words):
        word = words[position]
        name = words[position + 1] if position + 1 < len(words) else None
        if word == "END" and name == "LIBRARY":
            break
        if word == "MACRO":
            position += 2
            library["macros"][name] = macro(name)
        elif word == "LAYER":
            position += 2
            first = position
            block_end(name)
            if "ROUTING" in [words[index + 1] for index in range(first, position) if words[index] == "TYPE"]:
                library["layers"].add(name)
        elif word == "VIA":
            position += 2
            block_end(name)
            library["vias"].add(name)
        elif word in ("VIARULE", "SITE", "NONDEFAULTRULE", "ARRAY"):
            position += 2
            block_end(name)
        elif word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
            position += 1
            block_end(word)
        else:
            skip_statement()


# wire length of one ROUTED, FIXED or COVER statement, in database units
def route_length(words, position, where, layers, vias):
    length = 0

    def integer(word):
        try:
            return int(word)
        except ValueError:
            raise InputError(f"{where}: '{word}' is not a coordinate")

    def point(previous):
        nonlocal position
        close = position + 1
        while close < len(words) and close - position < 5 and words[close] != ")":
            close += 1
        values = words[position + 1:close]
        if close == len(words) or words[close] != ")" or len(values) not in (2, 3):
            raise InputError(f"{where}: malformed point at '{' '.join(words[position:position + 5])}'")
        if previous is None and "*" in values[:2]:
            raise InputError(f"{where}: '*' in the first point of a wire")
        x = previous[0] if values[0] == "*" else integer(values[0])
        y = previous[1] if values[1] == "*" else integer(values[1])
        if len(values) == 3:
            integer(values[2])
        position = close + 1
        return x, y

    while True:
        layer = words[position] if position < len(words) else ";"
        if layer not in layers:
            raise InputError(f"{where}: expected a routing layer, found '{layer}'")
        position += 1
        while position < len(words) and words[position] in ("TAPER", "TAPERRULE", "STYLE"):
            position += 1 if words[position] == "TAPER" else 2
        if position >= len(words) or words[position] != "(":
            raise InputError(f"{where}: wire on {layer} does not start with a point")
        previous = point(None)
        while position < len(words) and words[position] not in ("NEW", "+"):
            word = words[position]
            if word == "(":
                x, y = point(previous)
                if x != previous[0] and y != previous[1]:
                    raise InputError(f"{where}: diagonal segment to ( {x} {y} )")
                length += abs(x - previous[0]) + abs(y - previous[1])
                previous = (x, y)
                continue
            if word == "MASK":
                position += 2
            elif word == "RECT":
                values = words[position + 1:position + 7]
                if len(values) != 6 or values[0] != "(" or values[5] != ")":
                    raise InputError(f"{where}: malformed RECT")
                for value in values[1:5]:
                    integer(value)
                position += 7
            elif word in ("VIRTUAL", "SUBNET", "VPIN"):
                raise InputError(f"{where}: {word} is not supported")
            elif word not in vias:
                raise InputError(f"{where}: '{word}' in a wire is no via of the LEF files or of VIAS")
            else:
                position += 1
                if position < len(words) and words[position] in ORIENTATIONS:
                    position += 1
        if position < len(words) and words[position] == "NEW":
            position += 1
            continue
        return length, position


def parse_net(words, where, layers, vias):
    if words[1] in PUNCTUATION:
        raise InputError(f"{where}: net without a name")
    net = {"name": words[1], "use": "SIGNAL", "wire": 0, "routed": False, "connections": []}
    position = 2
    while position < len(words) and words[position] != "+":
        word = words[position]
        if word == "MUSTJOIN":
            position += 1
            continue
        inner = words[position + 1:position + 3]
        if word != "(" or len(inner) != 2 or any(part in PUNCTUATION - {"*"} for part in inner):
            raise InputError(f"{where}: malformed connection at '{' '.join(words[position:position + 4])}'")
        position += 3
        if words[position:position + 2] == ["+", "SYNTHESIZED"]:
            position += 2
        if words[position:position + 1] != [")"]:
            raise InputError(f"{where}: malformed connection ( {' '.join(inner)} ...")
        position += 1
        instance, pin = inner
        if instance == "*":
            raise InputError(f"{where}: connection to every component ( * {pin} ) is not supported")
        net["connections"].append((None if instance == "PIN" else instance, pin))
    while position < len(words):
        if words[position] != "+" or position + 1 == len(words):
            raise InputError(f"{where}: unexpected '{words[position]}'")
        keyword = words[position + 1]
        position += 2
        if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            length, position = route_length(words, position, where, layers, vias)
            net["wire"] += length
            net["routed"] = True
        elif keyword == "USE":
            net["use"] = words[position] if position < len(words) else None
            if net["use"] not in USES:
                raise InputError(f"{where}: bad USE '{net['use']}'")
            position += 1
        elif keyword in NET_KEYWORDS:
            while position < len(words) and words[position] != "+":
                position += 1
        else:
            raise InputError(f"{where}: {keyword} is not supported in a net")
    if len(net["connections"]) > 1 and not net["routed"] and net["use"] not in ("POWER", "GROUND"):
        raise InputError(f"{where}: net {net['name']} is not routed")
    return net


def parse_port(words, where):
    port = {"name": words[1], "direction": None, "net": None}
    for position in range(2, len(words) - 2):
        if words[position] == "+" and words[position + 1] == "DIRECTION":
            port["direction"] = words[position + 2]
        if words[position] == "+" and words[position + 1] == "NET":
            port["net"] = words[position + 2]
    if port["direction"] not in ("INPUT", "OUTPUT", "INOUT", "FEEDTHRU"):
        raise InputError(f"{where}: port {port['name']} has no valid DIRECTION")
    if port["net"] is None or port["net"] in PUNCTUATION:
        raise InputError(f"{where}: port {port['name']} has no NET")
    return port


def read_def(path, library):
    design = {"name": None, "units": None, "components": {}, "ports": {}, "nets": {}, "sections": set()}
    vias = set(library["vias"])
    try:
        file = open(path)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    lines = enumerate(file, 1)

    def section(keyword, count, handle):
        statement, start, done = None, None, 0
        for number, line in lines:
            words = line.split()
            if statement is None and words[:1] == ["END"]:
                if words[1:2] != [keyword]:
                    raise InputError(f"{path}:{number}: expected END {keyword}")
                if done != count:
                    raise InputError(f"{path}:{number}: {keyword} declares {count} entries, holds {done}")
                return
            for word in words:
                if statement is None:
                    if word != "-":
                        raise InputError(f"{path}:{number}: expected '-' in {keyword}, found '{word}'")
                    statement, start = [], number
                if word == ";":
                    if len(statement) < 2:
                        raise InputError(f"{path}:{start}: empty entry in {keyword}")
                    handle(statement, f"{path}:{start}")
                    statement = None
                    done += 1
                else:
                    statement.append(word)
        raise InputError(f"{path}: {keyword} section has no END")

    def component(words, where):
        if len(words) < 3 or words[2] in PUNCTUATION or words[3:4] not in ([], ["+"]):
            raise InputError(f"{where}: malformed component")
        design["components"][words[1]] = words[2]

    def port(words, where):
        entry = parse_port(words, where)
        design["ports"][entry["name"]] = entry["direction"]

    def via(words, where):
        vias.add(words[1])

    def net(words, where):
        entry = parse_net(words, where, library["layers"], vias)
        if entry["name"] in design["nets"]:
            raise InputError(f"{where}: net {entry['name']} given twice")
        design["nets"][entry["name"]] = entry

    handlers = {"VIAS": via, "COMPONENTS": component, "PINS": port, "NETS": net}
    with file:
        for number, line in lines:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword == "END":
                if words[1:2] != ["DESIGN"]:
                    raise InputError(f"{path}:{number}: unexpected '{line.strip()}'")
                design["sections"].add("END")
                break
            if keyword in handlers:
                if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                    raise InputError(f"{path}:{number}: bad {keyword} header")
                section(keyword, int(words[1]), handlers[keyword])
                design["sections"].add(keyword)
            elif keyword in SECTIONS:
                for number, line in lines:
                    if line.split()[:2] == ["END", keyword]:
                        break
                else:
                    raise InputError(f"{path}: {keyword} section has no END")
            else:
                while ";" not in words:
                    number, line = next(lines, (None, None))
                    if line is None:
                        raise InputError(f"{path}: statement '{keyword}' without ';' at the end of the file")
                    words += line.split()
                if keyword == "DESIGN":
                    design["name"] = words[1]
                elif keyword == "UNITS":
                    if words[1:3] != ["DISTANCE", "MICRONS"] or not words[3].isdigit():
                        raise InputError(f"{path}:{number}: bad UNITS")
                    design["units"] = int(words[3])
    if "END" not in design["sections"]:
        raise InputError(f"{path}: no END DESIGN, the file is truncated")
    for required in ("COMPONENTS", "NETS"):
        if required not in design["sections"]:
            raise InputError(f"{path}: no {required} section")
    if not design["units"]:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS")
    if not design["name"] or design["name"] in PUNCTUATION:
        raise InputError(f"{path}: no DESIGN name")
    return design


class Level:
    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        self.loads = {}
        self.drivers = {}
        self.outputs = {}
        self.inputs = {}
        self.port_nets = {}
        for instance, master in design["components"].items():
            if master not in macros:
                raise InputError(f"no LEF macro for {master} (component {instance})")
        for name, net in design["nets"].items():
            self.loads[name], self.drivers[name] = [], []
            for instance, pin in net["connections"]:
                direction = self.direction(name, instance, pin)
                if instance is None:
                    self.port_nets[plain(pin)] = name
                if direction in ("INPUT", "INOUT", "FEEDTHRU"):
                    self.loads[name].append((instance, pin))
                    if instance is not None:
                        self.inputs.setdefault(instance, []).append(name)
                if direction in ("OUTPUT", "INOUT"):
                    self.drivers[name].append((instance, pin))
                    if instance is not None:
                        self.outputs.setdefault(instance, []).append(name)

    # direction seen from the net: a level's input port drives it
    def direction(self, net, instance, pin):
        if instance is None:
            if pin not in self.design["ports"]:
                raise InputError(f"net {net}: port {pin} is not in PINS")
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(self.design["ports"][pin], "INOUT")
        master = self.design["components"].get(instance)
        if master is None:
            raise InputError(f"net {net}: component {instance} is not in COMPONENTS")
        direction = self.macros[master]["pins"].get(plain(pin))
        if direction is None:
            raise InputError(f"net {net}: {master} has no pin {pin}")
        return direction

    def cell(self, instance):
        return base(self.design["components"][instance])

    def block(self, instance):
        return self.macros[self.design["components"][instance]]["class"] == "BLOCK"

    def combinational(self, instance):
        macro = self.macros[self.design["components"][instance]]
        return macro["class"] != "BLOCK" and "CLK" not in macro["pins"]

    # the nets that a control port drives through repeaters
    def tree(self, port):
        start = self.port_nets.get(port)
        if start is None or self.design["ports"].get(port) != "INPUT":
            return set()
        nets, pending = set(), [start]
        while pending:
            net = pending.pop()
            nets.add(net)
            for instance, _ in self.loads[net]:
                if instance is not None and BUFFER.match(self.cell(instance)):
                    pending += [out for out in self.outputs.get(instance, []) if out not in nets]
        return nets

    # Where scan data goes from a load: None where it stops at a scan input, else the nets it goes on
    # to. From the level's scan inputs and the blocks' scan outputs it passes any gate, because a wire
    # shared with function still ends at a scan port; from a flop it passes only repeaters, lockup
    # latches and gates whose other inputs are scan_en or test_mode, so that function is not followed.
    def onward(self, net, instance, pin, from_port, controls):
        pin = plain(pin)
        if instance is None:
            return None if scan_output(pin) else []
        if self.block(instance):
            return None if pin.startswith("scan_in") else []
        cell = self.cell(instance)
        if SCAN_FLOP.match(cell):
            return None if pin == "SI" else []
        if LOCKUP.match(cell):
            return self.outputs.get(instance, []) if pin == "D" else []
        if not self.combinational(instance):
            return []
        others = list(self.inputs.get(instance, []))
        others.remove(net)
        if BUFFER.match(cell) or from_port or all(other in controls for other in others):
            return self.outputs.get(instance, [])
        return []

    def scan_nets(self, controls):
        # scan sources, and whether each may pass any gate
        starts = []
        for name, drivers in self.drivers.items():
            for instance, pin in drivers:
                if instance is None:
                    port = plain(pin).startswith("scan_in")
                    flop = False
                elif self.block(instance):
                    port = scan_output(pin)
                    flop = False
                else:
                    port = False
                    flop = bool(SCAN_FLOP.match(self.cell(instance)) or LOCKUP.match(self.cell(instance)))
                if port or flop:
                    starts.append((name, port))

        # every load of every net reached, with where it leads
        reached = {}
        pending = [start for start in starts if start[0] not in controls]
        while pending:
            name, from_port = pending.pop()
            if (name, from_port) in reached:
                continue
            steps = []
            for instance, pin in self.loads[name]:
                onward = self.onward(name, instance, pin, from_port, controls)
                steps.append(onward)
                for out in onward or []:
                    if out not in controls and (out, from_port) not in reached:
                        pending.append((out, from_port))
            reached[(name, from_port)] = steps

        # the nets on a way to a scan input
        path = set()
        changed = True
        while changed:
            changed = False
            for (name, _), steps in reached.items():
                if name not in path and any(step is None or path.intersection(step) for step in steps):
                    path.add(name)
                    changed = True

        # Scan wiring has no load off the way, directly or through the repeaters and gates after it; a net
        # with one carries function as well, as does a net before a fork to a functional load.
        scan = {name for (name, _) in reached if name in path}
        changed = True
        while changed:
            changed = False
            for (name, _), steps in reached.items():
                if name in scan and not all(step is None or (step and all(out in scan for out in step))
                                            for step in steps):
                    scan.discard(name)
                    changed = True
        shared = {name for (name, _) in reached if name in path} - scan
        return scan, shared


def measure(design, macros):
    level = Level(design, macros)
    units = design["units"]
    wired = {name: net for name, net in design["nets"].items() if net["use"] not in ("POWER", "GROUND")}
    total = sum(net["wire"] for net in wired.values()) / units
    if not total:
        raise InputError(f"{design['name']} holds no routed wire")

    def length(nets):
        return sum(design["nets"][name]["wire"] for name in nets) / units

    trees = {port: level.tree(port) for port in CONTROL_PORTS}
    controls = set().union(*trees.values())
    scan, shared = level.scan_nets(controls)
    if not scan:
        raise InputError(f"{design['name']}: no scan data net found from the scan ports")
    lengths = {name: design["nets"][name]["wire"] / units for name in scan}
    longest = sorted(lengths.items(), key=lambda item: (-item[1], item[0]))
    return {
        "design": design["name"],
        "share": length(scan) / total,
        "total_um": round(total, 3),
        "clock_um": round(sum(net["wire"] for net in wired.values() if net["use"] == "CLOCK") / units, 3),
        "scan_um": round(length(scan), 3),
        "scan_nets": len(scan),
        "shared_um": round(length(shared), 3),
        "shared_nets": len(shared),
        "trees": {port: {"nets": len(nets), "um": round(length(nets), 3),
                         "percent": round(100 * length(nets) / total, 3)}
                  for port, nets in trees.items() if nets},
        "longest": [{"net": name, "um": round(value, 3)} for name, value in longest[:10]],
        "nets": {name: round(value, 3) for name, value in longest},
    }


def write_items(path, items):
    with open(path, "w") as file:
        for status, key, text in items:
            file.write(f"{status}\t{key}\t{text}\n")


def main():
    parser = argparse.ArgumentParser(description="routed length of the wire that carries scan data, against "
                                                 "the level's routed wire")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro views")
    parser.add_argument("--limit", type=float, required=True, help="highest share in percent")
    parser.add_argument("--json")
    parser.add_argument("--items", help="file for the keyed item")
    parser.add_argument("--key", help="the item's key, scan_wiring/DESIGN unless given")
    args = parser.parse_args()

    for path in (args.json, args.items):
        if path and os.path.exists(path):
            os.remove(path)
    try:
        library = {"macros": {}, "layers": set(), "vias": set()}
        for path in args.lef:
            read_lef(path, library)
        if not library["layers"]:
            raise InputError("no routing layer in the LEF files, the technology LEF is missing")
        design = read_def(args.def_file, library)
        figures = measure(design, library["macros"])
    except (InputError, IndexError, KeyError, ValueError, RecursionError, UnicodeDecodeError) as error:
        message = str(error) if isinstance(error, InputError) else f"cannot read the input ({error!r})"
        print(f"scan_wiring: error: {message}", file=sys.stderr)
        if args.items:
            write_items(args.items, [("FAIL", f"{args.key or 'scan_wiring'}/run", message)])
        return 2

    share = 100 * figures.pop("share")
    nets = figures.pop("nets")
    figures.update(share_percent=round(share, 3), limit_percent=args.limit, passed=share < args.limit, nets=nets)
    print(f"level {figures['design']}")
    print(f"  routed wire, signal and clock nets  {figures['total_um']:14.1f} um")
    print(f"  of which clock nets                 {figures['clock_um']:14.1f} um")
    print(f"  scan wiring                         {figures['scan_um']:14.1f} um")
    print(f"  scan wiring share                   {share:14.2f} %")
    print(f"  scan wiring nets                    {figures['scan_nets']:14d}")
    print(f"  functional nets with a scan load    {figures['shared_um']:14.1f} um in {figures['shared_nets']} nets,"
          " not counted")
    for port in CONTROL_PORTS:
        tree = figures["trees"].get(port)
        if tree:
            print(f"  {port + ' tree':36}{tree['um']:14.1f} um, {tree['percent']:.2f} % in {tree['nets']} nets,"
                  " not counted")
        else:
            print(f"  {port + ' tree':36}{'none':>14}")
    print("  longest scan wiring nets")
    for entry in figures["longest"]:
        print(f"    {entry['um']:10.1f} um  {entry['net']}")
    key = args.key or f"scan_wiring/{figures['design']}"
    status = "PASS" if figures["passed"] else "FAIL"
    text = (f"{share:.2f} % of routed wire ({figures['scan_um']:.1f} of {figures['total_um']:.1f} um), "
            f"under {args.limit:g} %")
    print(f"{status}  {key}  {text}")
    if args.json:
        with open(args.json, "w") as file:
            json.dump(figures, file, indent=1)
            file.write("\n")
    if args.items:
        write_items(args.items, [(status, key, text)])
    return 0 if figures["passed"] else 1


if __name__ == "__main__":
    sys.exit(main())
