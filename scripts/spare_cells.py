#!/usr/bin/env python3
import argparse
import fnmatch
import json
import os
import re
import sys

# fill, decap and tap cells stand in no netlist
PHYSICAL_ONLY = {"SPACER", "WELLTAP", "ANTENNACELL"}
TIES = {"TIEHIGH", "TIELOW"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SIDEWAYS = {"E", "W", "FE", "FW"}
LEF_TOKEN = re.compile(r'"[^"]*"|#[^\n]*|\S+')
SKIPPED_SECTIONS = {"REGIONS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "SCANCHAINS",
                    "GROUPS", "NONDEFAULTRULES", "STYLES", "PROPERTYDEFINITIONS", "VIAS", "PINS"}
FLOP_PINS = ("SI", "SE", "D", "CLK")


class InputError(Exception):
    pass


# lef: each macro's class, subclass, size, and its pins' directions and uses
def read_lef(path, macros):
    try:
        with open(path) as file:
            words = [word for word in LEF_TOKEN.findall(file.read()) if not word.startswith("#")]
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    position = 0

    def statement():
        nonlocal position
        end = position
        while end < len(words) and words[end] != ";":
            end += 1
        if end == len(words):
            raise InputError(f"{path}: statement '{words[position]}' without ';' at the end of the file")
        found = words[position:end]
        position = end + 1
        return found

    def block_end(name):
        nonlocal position
        while position + 1 < len(words) and words[position:position + 2] != ["END", name]:
            position += 1
        if position + 1 >= len(words):
            raise InputError(f"{path}: {name} has no END")
        position += 2

    def pin(macro, name):
        nonlocal position
        entry = {"direction": None, "use": "SIGNAL"}
        while True:
            if position >= len(words):
                raise InputError(f"{path}: pin {name} of {macro} has no END")
            word = words[position]
            if word == "END":
                if words[position + 1:position + 2] != [name]:
                    raise InputError(f"{path}: unexpected END in pin {name} of {macro}")
                position += 2
                break
            if word == "PORT":
                position += 1
                while position < len(words) and words[position] != "END":
                    statement()
                position += 1
                continue
            found = statement()
            if found[0] == "DIRECTION" and len(found) >= 2:
                entry["direction"] = found[1]
            elif found[0] == "USE" and len(found) == 2:
                entry["use"] = found[1]
        if entry["direction"] not in ("INPUT", "OUTPUT", "INOUT", "FEEDTHRU"):
            raise InputError(f"{path}: pin {name} of {macro} has no valid DIRECTION")
        return entry

    def macro(name):
        nonlocal position
        entry = {"class": None, "subclass": None, "size": None, "pins": {}}
        while True:
            if position >= len(words):
                raise InputError(f"{path}: macro {name} has no END")
            word = words[position]
            if word == "END":
                if words[position + 1:position + 2] != [name]:
                    raise InputError(f"{path}: unexpected END in macro {name}")
                position += 2
                break
            if word == "PIN" and position + 1 < len(words):
                pin_name = words[position + 1]
                position += 2
                entry["pins"][pin_name] = pin(name, pin_name)
            elif word == "OBS":
                position += 1
                while position < len(words) and words[position] != "END":
                    statement()
                position += 1
            else:
                found = statement()
                if found[0] == "CLASS":
                    if len(found) not in (2, 3):
                        raise InputError(f"{path}: malformed CLASS in {name}")
                    entry["class"] = found[1]
                    entry["subclass"] = found[2] if len(found) == 3 else None
                elif found[0] == "SIZE":
                    try:
                        if len(found) != 4 or found[2] != "BY":
                            raise ValueError
                        entry["size"] = (float(found[1]), float(found[3]))
                    except ValueError:
                        raise InputError(f"{path}: malformed SIZE in {name}")
        if entry["class"] is None or entry["size"] is None:
            raise InputError(f"{path}: macro {name} has no CLASS or no SIZE")
        return entry

    while position < len(words):
        word = words[position]
        name = words[position + 1] if position + 1 < len(words) else None
        if word == "END" and name == "LIBRARY":
            break
        if word == "MACRO":
            position += 2
            macros[name] = macro(name)
        elif word in ("LAYER", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE", "ARRAY"):
            position += 2
            block_end(name)
        elif word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
            position += 1
            block_end(word)
        else:
            statement()


# def: name, units, components with their places, and each net's connections
def read_def(path):
    design = {"name": None, "units": None, "components": {}, "nets": {}, "sections": set()}
    try:
        file = open(path)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    lines = enumerate(file, 1)

    def section(keyword, count, handle):
        statement, start, done, closed, depth = None, None, 0, False, 0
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
                    statement, start, closed = [], number, False
                if word == ";":
                    if len(statement) < 2:
                        raise InputError(f"{path}:{start}: empty entry in {keyword}")
                    handle(statement, f"{path}:{start}")
                    statement = None
                    done += 1
                elif not closed:
                    statement.append(word)
                    depth += {"(": 1, ")": -1}.get(word, 0)
                    closed = keyword == "NETS" and word == "+" and depth == 0
        raise InputError(f"{path}: {keyword} section has no END, the file is truncated")

    def component(words, where):
        if len(words) < 3:
            raise InputError(f"{where}: malformed component")
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
                fields = words[index + 1:index + 6]
                if len(fields) < 5 or fields[0] != "(" or fields[3] != ")" or fields[4] not in ORIENTATIONS:
                    raise InputError(f"{where}: malformed place of {words[1]}")
                try:
                    place = (int(fields[1]), int(fields[2]), fields[4])
                except ValueError:
                    raise InputError(f"{where}: malformed place of {words[1]}")
        design["components"][words[1]] = {"master": words[2], "place": place}

    # only the connections, which come before the first '+'
    def net(words, where):
        connections = []
        position = 2
        while position < len(words) and words[position] != "+":
            if words[position] == "MUSTJOIN":
                position += 1
                continue
            if words[position] != "(" or position + 3 >= len(words):
                raise InputError(f"{where}: malformed connection in net {words[1]}")
            instance, pin = words[position + 1], words[position + 2]
            position += 3
            if words[position:position + 2] == ["+", "SYNTHESIZED"]:
                position += 2
            if words[position:position + 1] != [")"]:
                raise InputError(f"{where}: malformed connection ( {instance} {pin} ... in net {words[1]}")
            position += 1
            connections.append((None if instance == "PIN" else instance, pin))
        design["nets"][words[1]] = connections

    handlers = {"COMPONENTS": component, "NETS": net}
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
            elif keyword in SKIPPED_SECTIONS:
                for number, line in lines:
                    if line.split()[:2] == ["END", keyword]:
                        break
                else:
                    raise InputError(f"{path}: {keyword} section has no END, the file is truncated")
            else:
                while ";" not in words:
                    number, line = next(lines, (None, None))
                    if line is None:
                        raise InputError(f"{path}: statement '{keyword}' without ';', the file is truncated")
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
    if not design["units"] or not design["name"]:
        raise InputError(f"{path}: no DESIGN or no UNITS DISTANCE MICRONS")
    return design


def parse_mix(entries):
    mix = {}
    for entry in entries:
        master, _, count = entry.partition("=")
        if not master or not count.isdigit() or int(count) == 0:
            raise InputError(f"--mix {entry}: expected MASTER=COUNT")
        mix[master] = mix.get(master, 0) + int(count)
    return mix


class Level:
    def __init__(self, design, macros, pattern, group_pattern, used=()):
        self.design = design
        self.macros = macros
        self.units = design["units"]
        self.spares, self.others, self.ties = [], [], []
        for name, component in design["components"].items():
            macro = macros.get(component["master"])
            if macro is None:
                raise InputError(f"no LEF macro for {component['master']} (component {name})")
            if macro["class"] != "CORE" or macro["subclass"] in PHYSICAL_ONLY:
                continue
            if not fnmatch.fnmatchcase(name, pattern):
                self.others.append(name)
            elif macro["subclass"] in TIES:
                self.ties.append(name)
            else:
                self.spares.append(name)
        if not self.spares:
            raise InputError(f"{design['name']}: no spare cell matches {pattern}")
        self.used = set(used)
        unknown = sorted(self.used - set(self.spares) - set(self.ties))
        if unknown:
            raise InputError(f"{len(unknown)} of the used names are no spare cell or tie of {design['name']}, "
                             f"first {unknown[0]}")

        self.groups, self.ungrouped = {}, []
        for name in sorted(self.spares + self.ties):
            match = re.match(group_pattern, name)
            if match:
                self.groups.setdefault(match.group(1), []).append(name)
            else:
                self.ungrouped.append(name)

        self.pin_nets = {}
        for net, connections in design["nets"].items():
            for instance, pin in connections:
                self.pin_nets[(instance, pin)] = net

    def master(self, name):
        return self.macros[self.design["components"][name]["master"]]

    def centre(self, name):
        component = self.design["components"][name]
        if component["place"] is None:
            return None
        x, y, orientation = component["place"]
        width, height = (size * self.units for size in self.master(name)["size"])
        if orientation in SIDEWAYS:
            width, height = height, width
        return ((x + width / 2) / self.units, (y + height / 2) / self.units)

    def pins(self, name, direction):
        return sorted(pin for pin, entry in self.master(name)["pins"].items()
                      if entry["direction"] == direction and entry["use"] not in ("POWER", "GROUND"))

    # the spare tie cell that alone drives a net, or None
    def tie_driver(self, net):
        drivers = []
        for instance, pin in self.design["nets"].get(net, []):
            if instance is None:
                return None
            if instance not in self.design["components"]:
                raise InputError(f"net {net}: component {instance} is not in COMPONENTS")
            entry = self.master(instance)["pins"].get(pin)
            if entry is None:
                raise InputError(f"net {net}: {self.design['components'][instance]['master']} has no pin {pin}")
            if entry["direction"] in ("OUTPUT", "INOUT"):
                drivers.append(instance)
        if len(drivers) == 1 and drivers[0] in self.ties:
            return drivers[0]
        return None


def count_item(level, args):
    share = 100 * len(level.spares) / len(level.others) if level.others else float("inf")
    passed = args.min_share <= share <= args.max_share
    return passed, (f"{share:.2f} % ({len(level.spares)} spare cells, {len(level.ties)} spare ties, over "
                    f"{len(level.others):,} other standard cells), {args.min_share:g} to {args.max_share:g} %; "
                    "fill and tap cells not counted")


def mix_item(level, mix):
    wrong = []
    for group, names in sorted(level.groups.items()):
        found = {}
        for name in names:
            master = level.design["components"][name]["master"]
            found[master] = found.get(master, 0) + 1
        if found != mix:
            extra = sorted(f"{m} {found.get(m, 0)}/{mix.get(m, 0)}" for m in set(found) | set(mix)
                           if found.get(m, 0) != mix.get(m, 0))
            wrong.append(f"{group} ({', '.join(extra)})")
    if level.ungrouped:
        wrong.append(f"{len(level.ungrouped)} spares in no group, first {level.ungrouped[0]}")
    text = f"{len(level.groups)} groups of {sum(mix.values())} cells"
    if wrong:
        return False, f"{text}; {len(wrong)} differ from the mix, first {wrong[0]}"
    return True, f"{text}, each exactly the mix"


def spread_item(level, args):
    centres = {}
    for group, names in level.groups.items():
        points = [level.centre(name) for name in names]
        if None in points:
            return False, f"{group} is not placed"
        centres[group] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    if not centres:
        return False, "no spare group"
    worst, worst_cell, worst_group, placed, total = -1.0, None, None, 0, 0.0
    for name in level.others:
        point = level.centre(name)
        if point is None:
            continue
        placed += 1
        distance, group = min((abs(point[0] - c[0]) + abs(point[1] - c[1]), g) for g, c in centres.items())
        total += distance
        if distance > worst:
            worst, worst_cell, worst_group = distance, name, group
    if not placed:
        return False, "no placed function cell"
    return worst <= args.max_distance, (f"farthest function cell {worst_cell} {worst:.1f} um from {worst_group}, "
                                        f"mean {total / placed:.1f} um over {placed:,} cells, Manhattan from the "
                                        f"group's centre, at most {args.max_distance:g} um")


def tie_offs_item(level):
    faults, inputs, outputs = [], 0, 0
    for name in sorted(set(level.spares) - level.used):
        for pin in level.pins(name, "INPUT"):
            inputs += 1
            net = level.pin_nets.get((name, pin))
            if net is None:
                faults.append(f"{name}/{pin} is open")
            elif level.tie_driver(net) is None:
                faults.append(f"{name}/{pin} is on {net}, which no spare tie alone drives")
        for pin in level.pins(name, "OUTPUT"):
            outputs += 1
            net = level.pin_nets.get((name, pin))
            if net is not None and len(level.design["nets"][net]) > 1:
                faults.append(f"{name}/{pin} drives {net}")
    text = f"{inputs} spare inputs on spare ties, {outputs} spare outputs open"
    if level.used:
        text += f", used ones aside ({len(level.used)})"
    if faults:
        return False, f"{len(faults)} fault{'s' if len(faults) > 1 else ''}, first {faults[0]}; expected {text}"
    return True, text


def no_chain_item(level, args):
    flops = [name for name in level.spares if all(pin in level.master(name)["pins"] for pin in FLOP_PINS)]
    faults = []
    for name in sorted(set(flops) - level.used):
        for pin in FLOP_PINS:
            net = level.pin_nets.get((name, pin))
            if net is None or level.tie_driver(net) is None:
                faults.append(f"{name}/{pin} is not on a spare tie")
    chained = 0
    if args.chains:
        try:
            with open(args.chains) as handle:
                description = json.load(handle)
            elements = [element["name"] for path in description.get("chains", []) + description.get("feeds", [])
                        for element in path.get("elements", [])]
        except OSError as error:
            raise InputError(f"{args.chains}: {error.strerror}")
        except (ValueError, KeyError, TypeError, AttributeError) as error:
            raise InputError(f"{args.chains}: not a chain description ({error!r})")
        if not description.get("chains"):
            raise InputError(f"{args.chains}: no chains in the description")
        for name in sorted(set(elements)):
            if fnmatch.fnmatchcase(name, args.spare):
                chained += 1
                faults.append(f"{name} is in a chain")
        source = f"none of {len(set(elements)):,} chain elements is a spare"
    else:
        source = "chains not read"
    if not flops:
        faults.append("no spare flop")
    text = f"{len(flops)} spare flops with {', '.join(FLOP_PINS)} on spare ties, {source}"
    if faults:
        return False, f"{len(faults)} fault{'s' if len(faults) > 1 else ''}, first {faults[0]}"
    return True, text


# A used spare must be wired into the function: every input connected and one at least off the spare ties,
# and an output that reaches a function cell, another used spare or a port. One that still stands as placed
# is a change that the layout does not hold, or a stale list.
def used_item(level):
    faults = []
    for name in sorted(level.used):
        inputs = level.pins(name, "INPUT")
        nets = [level.pin_nets.get((name, pin)) for pin in inputs]
        for pin, net in zip(inputs, nets):
            if net is None:
                faults.append(f"{name}/{pin} is open")
        if inputs and None not in nets and all(level.tie_driver(net) is not None for net in nets):
            faults.append(f"{name} has every input on spare ties")
        loads = []
        for pin in level.pins(name, "OUTPUT"):
            net = level.pin_nets.get((name, pin))
            loads += [instance for instance, _ in level.design["nets"].get(net, [])
                      if instance != name and (instance is None or instance in level.used
                                               or instance not in level.spares + level.ties)]
        if not loads:
            faults.append(f"{name} drives no function cell, used spare or port")
    remaining = len(level.spares) - len(level.used & set(level.spares))
    text = (f"{len(level.used)} used ({' '.join(sorted(level.used))}), {remaining} of {len(level.spares)} "
            "spare cells left")
    if faults:
        return False, f"{len(faults)} fault{'s' if len(faults) > 1 else ''}, first {faults[0]}; {text}"
    return True, f"{text}, each wired into the function"


def write_items(path, items):
    with open(path, "w") as file:
        for status, key, text in items:
            file.write(f"{status}\t{key}\t{text}\n")


def main():
    parser = argparse.ArgumentParser(description="spare cells of a routed level: share, mix, spread, tie-offs and "
                                                 "scan chains")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro views")
    parser.add_argument("--mix", action="append", required=True, help="MASTER=COUNT of every group, ties too")
    parser.add_argument("--max-distance", type=float, required=True,
                        help="farthest a placed function cell may be from a spare group, in um")
    parser.add_argument("--chains", help="chain description of the level, as the chain trace writes it")
    parser.add_argument("--spare", default="spare_*", help="instance name pattern of the spare cells")
    parser.add_argument("--group", default=r"^(spare_[0-9]+)_", help="regular expression whose first group "
                                                                       "names a spare's group")
    parser.add_argument("--min-share", type=float, default=0.75, help="in percent of the other standard cells")
    parser.add_argument("--max-share", type=float, default=1.5)
    parser.add_argument("--used", action="append", default=[], metavar="NAME",
                        help="spare cell or tie that a change took, held to being wired instead of to the tie-offs")
    parser.add_argument("--used-file", action="append", default=[], metavar="FILE",
                        help="file of such names, one a line")
    parser.add_argument("--items", help="file for the keyed items")
    parser.add_argument("--key", help="the items' key, spare_cells/DESIGN unless given")
    args = parser.parse_args()

    if args.items and os.path.exists(args.items):
        os.remove(args.items)
    try:
        mix = parse_mix(args.mix)
        used = set(args.used)
        for path in args.used_file:
            try:
                with open(path) as handle:
                    used.update(line.strip() for line in handle if line.strip() and not line.startswith("#"))
            except OSError as error:
                raise InputError(f"{path}: {error.strerror}")
        macros = {}
        for path in args.lef:
            read_lef(path, macros)
        design = read_def(args.def_file)
        level = Level(design, macros, args.spare, args.group, used)
        key = args.key or f"spare_cells/{design['name']}"
        items = []
        for item, (passed, text) in (("count", count_item(level, args)), ("mix", mix_item(level, mix)),
                                     ("spread", spread_item(level, args)), ("tie_offs", tie_offs_item(level)),
                                     ("no_chain", no_chain_item(level, args))):
            items.append(("PASS" if passed else "FAIL", f"{key}/{item}", text))
        if args.used or args.used_file:
            passed, text = used_item(level)
            items.append(("PASS" if passed else "FAIL", f"{key}/used", text))
    except (InputError, UnicodeDecodeError, RecursionError) as error:
        message = f"cannot measure: {error}"
        print(f"FAIL  {args.key or 'spare_cells'}/run  {message}")
        if args.items:
            write_items(args.items, [("FAIL", f"{args.key or 'spare_cells'}/run", message)])
        return 2

    masters = {}
    for name in level.spares + level.ties:
        master = design["components"][name]["master"]
        masters[master] = masters.get(master, 0) + 1
    print(f"level {design['name']}: {len(level.groups)} spare groups")
    for master in sorted(masters):
        print(f"  {master:28} {masters[master]:5}")
    print(f"  {'spare cells, ties aside':28} {len(level.spares):5}")
    print(f"  {'other standard cells':28} {len(level.others):5}")
    print(f"  {'share':28} {100 * len(level.spares) / max(len(level.others), 1):7.2f} %")
    for name in sorted(level.used):
        print(f"  used {name} ({design['components'][name]['master']})")
    for status, key, text in items:
        print(f"{status}  {key}  {text}")
    if args.items:
        write_items(args.items, items)
    return 0 if all(status == "PASS" for status, _, _ in items) else 1


if __name__ == "__main__":
    sys.exit(main())
