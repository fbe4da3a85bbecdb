#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys
from collections import Counter

GROUPS = ("outline", "pins", "pin_order", "macros", "grid", "supply_pins")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
DIRECTIONS = {"INPUT", "OUTPUT", "INOUT", "FEEDTHRU"}
USES = {"SIGNAL", "POWER", "GROUND", "CLOCK", "TIEOFF", "ANALOG", "SCAN", "RESET"}
SUPPLY = {"POWER", "GROUND"}
PLACEMENTS = {"PLACED", "FIXED", "COVER"}
SHAPES = {"RING", "PADRING", "BLOCKRING", "STRIPE", "FOLLOWPIN", "IOWIRE", "COREWIRE", "BLOCKWIRE",
          "BLOCKAGEWIRE", "FILLWIRE", "FILLWIREOPC", "DRCFILL"}
PIN_OPTIONS = {"NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "ANTENNAPINPARTIALMETALAREA",
               "ANTENNAPINPARTIALMETALSIDEAREA", "ANTENNAPINPARTIALCUTAREA", "ANTENNAPINDIFFAREA",
               "ANTENNAMODEL", "ANTENNAPINGATEAREA", "ANTENNAPINMAXAREACAR", "ANTENNAPINMAXSIDEAREACAR",
               "ANTENNAPINMAXCUTCAR"}
NET_OPTIONS = {"VOLTAGE", "SOURCE", "FIXEDBUMP", "ORIGINAL", "PATTERN", "ESTCAP", "WEIGHT", "PROPERTY"}
SKIPPED = {"NONDEFAULTRULES", "REGIONS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "NETS", "SCANCHAINS",
           "GROUPS", "STYLES", "PROPERTYDEFINITIONS"}
QUOTED = re.compile(r'"[^"]*"|[^\s"]+')
SHOWN = 5


class InputError(Exception):
    pass


class Unreadable(ValueError):
    def __init__(self, index):
        super().__init__(index)
        self.index = index


def tokens(line):
    words = QUOTED.findall(line) if '"' in line else line.split()
    if "#" in line:
        for index, word in enumerate(words):
            if word.startswith("#"):
                return words[:index]
    return words


# statements of a section, each without its ';', up to END KEYWORD
def statements(path, lines, keyword):
    statement, start = [], None
    for number, line in lines:
        words = tokens(line)
        if not words:
            continue
        if not statement:
            if words[0] == "END":
                if words[1:] != [keyword]:
                    raise InputError(f"{path}:{number}: unexpected '{line.strip()}' in {keyword}")
                return
            if words[-1] == ";" and words.count(";") == 1:
                yield words[:-1], number
                continue
        for word in words:
            if word == ";":
                yield statement, start
                statement = []
            else:
                if not statement:
                    start = number
                statement.append(word)
    raise InputError(f"{path}: {keyword} section has no END, the file is truncated")


def skip_section(path, lines, keyword):
    for number, line in lines:
        stripped = line.lstrip()
        if stripped.startswith("END") and stripped.split()[:2] == ["END", keyword]:
            return
    raise InputError(f"{path}: {keyword} section has no END, the file is truncated")


def point(words, index, previous=None):
    if words[index] != "(":
        raise ValueError
    close = words.index(")", index)
    values = words[index + 1:close]
    if len(values) not in (2, 3):
        raise ValueError
    if previous is None and "*" in values[:2]:
        raise ValueError
    x = previous[0] if values[0] == "*" else int(values[0])
    y = previous[1] if values[1] == "*" else int(values[1])
    extension = values[2] if len(values) == 3 else ""
    if extension:
        int(extension)
    return (x, y, extension), close + 1


def plane_point(words, index):
    (x, y, extension), index = point(words, index)
    if extension:
        raise ValueError
    return (x, y), index


def rectangle(first, second):
    return (min(first[0], second[0]), min(first[1], second[1])), (max(first[0], second[0]), max(first[1], second[1]))


def is_option_end(words, index):
    return index >= len(words) or words[index] == "+"


def text_point(value):
    return f"( {value[0]} {value[1]} )" if len(value) == 2 or not value[2] else f"( {value[0]} {value[1]} {value[2]} )"


# pins: direction, use, net and each port's shapes and place
def parse_pin(words, where):
    if len(words) < 2 or words[0] != "-":
        raise InputError(f"{where}: malformed pin '{' '.join(words[:6])}'")
    name = words[1]
    pin = {"net": None, "special": False, "direction": None, "use": "SIGNAL", "ports": [], "other": []}
    port = None
    index = 2
    try:
        while index < len(words):
            if words[index] != "+":
                raise ValueError
            key = words[index + 1]
            index += 2
            if key == "NET":
                pin["net"] = words[index]
                index += 1
            elif key == "SPECIAL":
                pin["special"] = True
            elif key == "DIRECTION":
                if words[index] not in DIRECTIONS:
                    raise ValueError
                pin["direction"] = words[index]
                index += 1
            elif key == "USE":
                if words[index] not in USES:
                    raise ValueError
                pin["use"] = words[index]
                index += 1
            elif key == "PORT":
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            elif key in ("LAYER", "POLYGON", "VIA"):
                if port is None:
                    port = {"shapes": [], "place": None}
                    pin["ports"].append(port)
                shape, index = pin_shape(key, words, index)
                port["shapes"].append(shape)
            elif key in PLACEMENTS:
                if port is None:
                    port = {"shapes": [], "place": None}
                    pin["ports"].append(port)
                if port["place"] is not None:
                    raise ValueError
                (x, y), index = plane_point(words, index)
                if words[index] not in ORIENTATIONS:
                    raise ValueError
                port["place"] = (x, y, words[index])
                index += 1
            elif key in PIN_OPTIONS:
                start = index
                while not is_option_end(words, index):
                    index += 1
                pin["other"].append(tuple([key] + words[start:index]))
            else:
                raise ValueError
    except (IndexError, ValueError):
        raise InputError(f"{where}: pin {name} cannot be read near '{' '.join(words[index - 2:index + 4])}'")
    pin["ports"] = [(tuple(sorted(entry["shapes"])), entry["place"]) for entry in pin["ports"]]
    return name, pin


def pin_shape(key, words, index):
    layer = words[index]
    index += 1
    rules = []
    while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
        rules += [words[index], str(int(words[index + 1]))]
        index += 2
    if key == "VIA":
        place, index = plane_point(words, index)
        return ("VIA", layer, tuple(rules), (place,)), index
    points = []
    while not is_option_end(words, index):
        place, index = plane_point(words, index)
        points.append(place)
    if key == "LAYER":
        if len(points) != 2:
            raise ValueError
        return ("LAYER", layer, tuple(rules), rectangle(*points)), index
    if len(points) < 3:
        raise ValueError
    return ("POLYGON", layer, tuple(rules), tuple(points)), index


# components: the place of each macro, the standard cells only counted
def parse_component(words, where):
    if len(words) < 3 or words[0] != "-" or words[2] in ("+", "(", ")"):
        raise InputError(f"{where}: malformed component '{' '.join(words[:6])}'")
    place = None
    for index, word in enumerate(words):
        if word in PLACEMENTS and words[index - 1] == "+":
            try:
                (x, y), after = plane_point(words, index + 1)
                if words[after] not in ORIENTATIONS:
                    raise ValueError
            except (IndexError, ValueError):
                raise InputError(f"{where}: malformed place of {words[1]}")
            place = (x, y, words[after])
    return words[1], {"master": words[2], "place": place}


# special nets: every shape of the wiring, with its layer, width, type and points
def parse_special_net(words, where):
    if len(words) < 2 or words[0] != "-":
        raise InputError(f"{where}: malformed special net '{' '.join(words[:6])}'")
    name = words[1]
    net = {"use": None, "shapes": []}
    shield, shape, mask = "", "", ""
    index = 2
    try:
        while index < len(words) and words[index] == "(":
            index = words.index(")", index) + 1
        while index < len(words):
            if words[index] != "+":
                raise ValueError
            key = words[index + 1]
            index += 2
            if key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                shield, shape, mask = "", "", ""
                if key == "SHIELD":
                    shield = words[index]
                    index += 1
                if not is_option_end(words, index):
                    index = parse_wiring(words, index, shield, net["shapes"])
            elif key == "SHAPE":
                if words[index] not in SHAPES:
                    raise ValueError
                shape = words[index]
                index += 1
            elif key == "MASK":
                mask = str(int(words[index]))
                index += 1
            elif key in ("RECT", "POLYGON"):
                layer = words[index]
                index += 1
                if words[index:index + 2] == ["+", "MASK"]:
                    mask = str(int(words[index + 2]))
                    index += 3
                points = []
                while not is_option_end(words, index):
                    place, index = plane_point(words, index)
                    points.append(place)
                if (key == "RECT") != (len(points) == 2) or len(points) < 2:
                    raise ValueError
                if key == "RECT":
                    points = rectangle(*points)
                net["shapes"].append((key.lower(), shield, layer, shape, mask) + tuple(points))
            elif key == "VIA":
                via = words[index]
                index += 1
                if words[index:index + 2] == ["+", "MASK"]:
                    mask = str(int(words[index + 2]))
                    index += 3
                orientation = ""
                if words[index] in ORIENTATIONS:
                    orientation = words[index]
                    index += 1
                while not is_option_end(words, index):
                    place, index = plane_point(words, index)
                    net["shapes"].append(("via", shield, via, orientation, "", shape, mask, place))
            elif key == "USE":
                if words[index] not in USES:
                    raise ValueError
                net["use"] = words[index]
                index += 1
            elif key in NET_OPTIONS:
                while not is_option_end(words, index):
                    index += 1
            else:
                raise ValueError
    except (IndexError, ValueError) as error:
        if isinstance(error, Unreadable):
            index = error.index
        raise InputError(f"{where}: special net {name} cannot be read near '{' '.join(words[index - 2:index + 4])}'")
    return name, net


def parse_wiring(words, index, shield, shapes):
    try:
        while True:
            layer, width = words[index], int(words[index + 1])
            index += 2
            shape, style = "", ""
            while words[index:index + 1] == ["+"] and words[index + 1] in ("SHAPE", "STYLE"):
                if words[index + 1] == "SHAPE":
                    if words[index + 2] not in SHAPES:
                        raise ValueError
                    shape = words[index + 2]
                else:
                    style = str(int(words[index + 2]))
                index += 3
            previous, mask, drawn = None, "", False
            while index < len(words) and words[index] not in ("+", "NEW"):
                word = words[index]
                if word == "MASK":
                    mask = str(int(words[index + 1]))
                    index += 2
                elif word == "RECT" and previous is not None:
                    offsets = words[index + 1:index + 7]
                    if len(offsets) != 6 or offsets[0] != "(" or offsets[5] != ")":
                        raise ValueError
                    corners = tuple(int(value) for value in offsets[1:5])
                    shapes.append(("patch", shield, layer, shape, mask, previous[:2], corners))
                    mask, drawn = "", True
                    index += 7
                elif word == "VIRTUAL":
                    previous, index = point(words, index + 1, previous)
                elif word == "(":
                    place, index = point(words, index, previous)
                    if previous is not None:
                        ends = tuple(sorted((previous, place)))
                        shapes.append(("wire", shield, layer, width, shape, style, mask) + ends)
                        drawn = True
                    previous, mask = place, ""
                else:
                    if previous is None or word in ("(", ")", "*", ";", "DO"):
                        raise ValueError
                    index += 1
                    orientation, repeat = "", ""
                    if index < len(words) and words[index] in ORIENTATIONS:
                        orientation = words[index]
                        index += 1
                    if words[index:index + 1] == ["DO"]:
                        if words[index + 2] != "BY" or words[index + 4] != "STEP":
                            raise ValueError
                        numbers = [int(words[index + offset]) for offset in (1, 3, 5, 6)]
                        repeat = "DO {} BY {} STEP {} {}".format(*numbers)
                        index += 7
                    shapes.append(("via", shield, word, orientation, repeat, shape, mask, previous[:2]))
                    mask, drawn = "", True
            if previous is None:
                raise ValueError
            if not drawn:
                shapes.append(("wire", shield, layer, width, shape, style, mask, previous, previous))
            if index < len(words) and words[index] == "NEW":
                index += 1
                continue
            return index
    except (IndexError, ValueError):
        raise Unreadable(index)


def read_def(path, macro_patterns):
    design = {"path": path, "name": None, "units": None, "die": None, "pins": None, "macros": None,
              "special": None, "vias": {}}
    masters = {}
    try:
        file = open(path, errors="strict")
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    with file:
        lines = enumerate(file, 1)
        for number, line in lines:
            words = tokens(line)
            if not words:
                continue
            keyword = words[0]
            if keyword == "END":
                if words[1:] != ["DESIGN"]:
                    raise InputError(f"{path}:{number}: unexpected '{line.strip()}'")
                break
            if keyword in ("PINS", "COMPONENTS", "SPECIALNETS", "VIAS"):
                if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                    raise InputError(f"{path}:{number}: bad {keyword} header")
                if keyword != "VIAS" and design[{"PINS": "pins", "COMPONENTS": "macros",
                                                 "SPECIALNETS": "special"}[keyword]] is not None:
                    raise InputError(f"{path}:{number}: a second {keyword} section")
                count = 0
                if keyword == "PINS":
                    design["pins"] = {}
                    for statement, start in statements(path, lines, keyword):
                        name, pin = parse_pin(statement, f"{path}:{start}")
                        if name in design["pins"]:
                            raise InputError(f"{path}:{start}: pin {name} given twice")
                        design["pins"][name] = pin
                        count += 1
                elif keyword == "COMPONENTS":
                    design["macros"] = {}
                    for statement, start in statements(path, lines, keyword):
                        count += 1
                        if len(statement) < 3 or statement[0] != "-":
                            raise InputError(f"{path}:{start}: malformed component '{' '.join(statement[:6])}'")
                        master = statement[2]
                        if master not in masters:
                            masters[master] = any(fnmatch.fnmatchcase(master, pattern) for pattern in macro_patterns)
                        if masters[master]:
                            name, component = parse_component(statement, f"{path}:{start}")
                            if name in design["macros"]:
                                raise InputError(f"{path}:{start}: component {name} given twice")
                            design["macros"][name] = component
                elif keyword == "SPECIALNETS":
                    design["special"] = {}
                    for statement, start in statements(path, lines, keyword):
                        name, net = parse_special_net(statement, f"{path}:{start}")
                        if name in design["special"]:
                            raise InputError(f"{path}:{start}: special net {name} given twice")
                        design["special"][name] = net
                        count += 1
                else:
                    for statement, start in statements(path, lines, keyword):
                        if len(statement) < 2 or statement[0] != "-":
                            raise InputError(f"{path}:{start}: malformed via '{' '.join(statement[:6])}'")
                        design["vias"][statement[1]] = tuple(statement[2:])
                        count += 1
                if count != int(words[1]):
                    raise InputError(f"{path}: {keyword} declares {words[1]}, holds {count}")
            elif keyword in SKIPPED:
                skip_section(path, lines, keyword)
            elif keyword == "BEGINEXT":
                for number, line in lines:
                    if line.split()[:1] == ["ENDEXT"]:
                        break
                else:
                    raise InputError(f"{path}: BEGINEXT has no ENDEXT, the file is truncated")
            else:
                while ";" not in words:
                    number, line = next(lines, (None, None))
                    if line is None:
                        raise InputError(f"{path}: statement '{keyword}' without ';' at the end of the file")
                    words += tokens(line)
                if keyword == "DESIGN" and len(words) == 3:
                    design["name"] = words[1]
                elif keyword == "UNITS":
                    if words[1:3] != ["DISTANCE", "MICRONS"] or not words[3].isdigit():
                        raise InputError(f"{path}:{number}: bad UNITS")
                    design["units"] = int(words[3])
                elif keyword == "DIEAREA":
                    design["die"] = read_die(words, f"{path}:{number}")
        else:
            raise InputError(f"{path}: no END DESIGN, the file is truncated")

    for key, what in (("units", "UNITS DISTANCE MICRONS"), ("die", "DIEAREA"), ("pins", "PINS section"),
                      ("macros", "COMPONENTS section"), ("special", "SPECIALNETS section")):
        if design[key] is None:
            raise InputError(f"{path}: no {what}")
    return design


def read_die(words, where):
    points = []
    index = 1
    try:
        while words[index] != ";":
            place, index = plane_point(words, index)
            points.append(place)
    except (IndexError, ValueError):
        raise InputError(f"{where}: bad DIEAREA")
    if len(points) < 2:
        raise InputError(f"{where}: bad DIEAREA")
    if len(points) == 2:
        return rectangle(*points)
    return tuple(points)


def die_box(die):
    xs, ys = [place[0] for place in die], [place[1] for place in die]
    return min(xs), min(ys), max(xs), max(ys)


def text_place(place):
    return "unplaced" if place is None else f"( {place[0]} {place[1]} ) {place[2]}"


def text_shape(shape):
    kind = shape[0]
    if kind in ("LAYER", "POLYGON", "VIA"):
        head = [kind, shape[1]] + list(shape[2])
        return " ".join(head + [text_point(place) for place in shape[3]])
    if kind == "wire":
        _, shield, layer, width, shape_type, style, mask, first, second = shape
        parts = [layer, str(width), shape_type, style and f"STYLE {style}", mask and f"MASK {mask}",
                 text_point(first), text_point(second), shield and f"shield {shield}"]
    elif kind == "patch":
        _, shield, layer, shape_type, mask, place, corners = shape
        parts = [layer, shape_type, mask and f"MASK {mask}", text_point(place), "RECT ( {} {} {} {} )".format(*corners),
                 shield and f"shield {shield}"]
    elif kind == "via":
        _, shield, via, orientation, repeat, shape_type, mask, place = shape
        parts = [f"via {via}", orientation, repeat, "at", text_point(place), shape_type, mask and f"MASK {mask}",
                 shield and f"shield {shield}"]
    else:
        _, shield, layer, shape_type, mask, *points = shape
        parts = [kind.upper(), layer, shape_type, mask and f"MASK {mask}"] + [text_point(place) for place in points]
        parts.append(shield and f"shield {shield}")
    return " ".join(part for part in parts if part)


def multiset_changes(reference, new, label):
    only_reference = sorted(text_shape(shape) for shape in (reference - new).elements())
    only_new = sorted(text_shape(shape) for shape in (new - reference).elements())
    return ([f"{label}{text} only in the release" for text in only_reference] +
            [f"{label}{text} only in the new level" for text in only_new])


def shape_summary(reference, new):
    only_reference = sorted(text_shape(shape) for shape in (reference - new).elements())
    only_new = sorted(text_shape(shape) for shape in (new - reference).elements())
    if len(only_reference) == 1 and len(only_new) == 1:
        return f"shape {only_reference[0]} -> {only_new[0]}"
    parts = []
    if only_reference:
        parts.append(f"{len(only_reference)} shapes only in the release (first {only_reference[0]})")
    if only_new:
        parts.append(f"{len(only_new)} shapes only in the new level (first {only_new[0]})")
    return ", ".join(parts)


def port_changes(reference, new):
    old_ports, new_ports = list(reference), list(new)
    for port in reference:
        if port in new_ports:
            old_ports.remove(port)
            new_ports.remove(port)
    changes = []
    for (old_shapes, old_place), (new_shapes, new_place) in zip(old_ports, new_ports):
        if old_place != new_place:
            changes.append(f"placed {text_place(old_place)} -> {text_place(new_place)}")
        if old_shapes != new_shapes:
            changes.append(shape_summary(Counter(old_shapes), Counter(new_shapes)))
    if len(old_ports) > len(new_ports):
        changes.append(f"{len(old_ports) - len(new_ports)} ports only in the release")
    if len(new_ports) > len(old_ports):
        changes.append(f"{len(new_ports) - len(old_ports)} ports only in the new level")
    return changes


def compare_pins(reference, new, names):
    differences = []
    for name in sorted(names):
        old, current = reference["pins"].get(name), new["pins"].get(name)
        if current is None:
            differences.append(f"{name}: missing from the new level")
            continue
        if old is None:
            differences.append(f"{name}: not in the release")
            continue
        changes = []
        for field in ("net", "direction", "use"):
            if old[field] != current[field]:
                changes.append(f"{field} {old[field]} -> {current[field]}")
        if old["special"] != current["special"]:
            changes.append("SPECIAL " + ("dropped" if old["special"] else "added"))
        changes += port_changes(old["ports"], current["ports"])
        if old["other"] != current["other"]:
            changes.append("antenna or sensitivity data differ")
        if changes:
            differences.append(f"{name}: " + ", ".join(changes))
    return differences


# signal pins along each edge, by the edge nearest their place, west to east and south to north
def edge_sequences(design, names):
    left, bottom, right, top = die_box(design["die"])
    sequences = {}
    for name in names:
        places = [place for _, place in design["pins"][name]["ports"] if place is not None]
        if not places:
            sequences.setdefault("unplaced", []).append((0, name))
            continue
        x, y, _ = min(places)
        distances = [(x - left, 0, "west", y), (y - bottom, 1, "south", x), (right - x, 2, "east", y),
                     (top - y, 3, "north", x)]
        _, _, edge, position = min(distances)
        sequences.setdefault(edge, []).append((position, name))
    return {edge: [name for _, name in sorted(entries)] for edge, entries in sequences.items()}


def compare_order(reference, new, names):
    common = {name for name in names if name in reference["pins"] and name in new["pins"]}
    old_edges, new_edges = edge_sequences(reference, common), edge_sequences(new, common)
    differences = []
    for edge in ("west", "south", "east", "north", "unplaced"):
        old_sequence, new_sequence = old_edges.get(edge, []), new_edges.get(edge, [])
        along = "from the south" if edge in ("west", "east") else "from the west"
        for position in range(max(len(old_sequence), len(new_sequence))):
            old_name = old_sequence[position] if position < len(old_sequence) else "no pin"
            new_name = new_sequence[position] if position < len(new_sequence) else "no pin"
            if old_name != new_name:
                differences.append(f"{edge} edge, pin {position + 1} {along}: {old_name} -> {new_name}")
    return differences, old_edges


def compare_macros(reference, new):
    differences = []
    for name in sorted(set(reference["macros"]) | set(new["macros"])):
        old, current = reference["macros"].get(name), new["macros"].get(name)
        if current is None:
            differences.append(f"{name} ({old['master']}): missing from the new level")
        elif old is None:
            differences.append(f"{name} ({current['master']}): not in the release")
        else:
            changes = []
            if old["master"] != current["master"]:
                changes.append(f"master {old['master']} -> {current['master']}")
            if old["place"] != current["place"]:
                changes.append(f"placed {text_place(old['place'])} -> {text_place(current['place'])}")
            if changes:
                differences.append(f"{name}: " + ", ".join(changes))
    return differences


def supply_nets(design, supply_pins):
    pin_nets = {design["pins"][name]["net"] or name for name in supply_pins if name in design["pins"]}
    return {name: net for name, net in design["special"].items() if net["use"] in SUPPLY or name in pin_nets}


def compare_grid(reference, new, supply_pins):
    old_nets, new_nets = supply_nets(reference, supply_pins), supply_nets(new, supply_pins)
    if not old_nets and not new_nets:
        raise InputError(f"{reference['path']}: SPECIALNETS holds no power or ground net")
    differences = []
    vias = set()
    for name in sorted(set(old_nets) | set(new_nets)):
        old, current = old_nets.get(name), new_nets.get(name)
        old_shapes = Counter(old["shapes"] if old else [])
        new_shapes = Counter(current["shapes"] if current else [])
        vias.update(shape[2] for shape in old_shapes if shape[0] == "via")
        vias.update(shape[2] for shape in new_shapes if shape[0] == "via")
        if old and current and old["use"] != current["use"]:
            differences.append(f"{name}: use {old['use']} -> {current['use']}")
        if old is None:
            differences.append(f"{name}: supply net not in the release")
        elif current is None:
            differences.append(f"{name}: supply net missing from the new level")
        differences += multiset_changes(old_shapes, new_shapes, f"{name}: ")

    # a via name keeps its meaning only with the same definition
    for via in sorted(vias):
        old, current = reference["vias"].get(via), new["vias"].get(via)
        if old != current:
            if old is None or current is None:
                where = "the new level" if old is None else "the release"
                differences.append(f"via {via}: defined in the VIAS section of {where} alone")
            else:
                differences.append(f"via {via}: defined differently")
    shapes = sum(len(net["shapes"]) for net in old_nets.values())
    return differences, f"{len(old_nets)} supply nets ({', '.join(sorted(old_nets))}), {shapes:,} shapes"


def compare(reference, new):
    results = {}
    if reference["units"] != new["units"]:
        outline = [f"UNITS DISTANCE MICRONS {reference['units']} -> {new['units']}"]
    else:
        outline = []
    if reference["die"] != new["die"]:
        outline.append("DIEAREA " + " ".join(text_point(place) for place in reference["die"]) + " -> " +
                       " ".join(text_point(place) for place in new["die"]))
    die = " ".join(text_point(place) for place in reference["die"])
    results["outline"] = (outline, f"DIEAREA {die} at {reference['units']} units a micron")

    everything = set(reference["pins"]) | set(new["pins"])
    supply = {name for name in everything
              if any(design["pins"].get(name, {}).get("use") in SUPPLY for design in (reference, new))}
    signal = everything - supply
    if not signal:
        raise InputError(f"{reference['path']}: PINS holds no signal pin")
    results["pins"] = (compare_pins(reference, new, signal), f"{len(signal)} signal pins")
    order, edges = compare_order(reference, new, signal)
    counts = ", ".join(f"{edge} {len(edges[edge])}" for edge in ("west", "south", "east", "north", "unplaced")
                       if edge in edges)
    results["pin_order"] = (order, f"signal pins by edge: {counts}")

    if not reference["macros"] and not new["macros"]:
        raise InputError(f"{reference['path']}: no component of the macro masters")
    masters = sorted({component["master"] for component in reference["macros"].values()})
    results["macros"] = (compare_macros(reference, new),
                         f"{len(reference['macros'])} macros ({', '.join(masters) or 'none'})")
    results["grid"] = compare_grid(reference, new, supply)
    if not supply:
        raise InputError(f"{reference['path']}: PINS holds no power or ground pin")
    results["supply_pins"] = (compare_pins(reference, new, supply),
                              f"{len(supply)} supply pins ({', '.join(sorted(supply))})")
    return results


def item_text(differences, summary):
    if not differences:
        return f"equal, {summary}"
    count = len(differences)
    text = f"{count} difference{'s' if count > 1 else ''}, first: {differences[0]}"
    return text if len(text) <= 200 else text[:197] + "..."


def write_items(path, items):
    with open(path, "w") as file:
        for status, key, text in items:
            file.write(f"{status}\t{key}\t{text}\n")


def main():
    parser = argparse.ArgumentParser(description="compare a routed level's outline, pins, macros and power grid "
                                                 "with those of the release that it replaces")
    parser.add_argument("def_file", metavar="DEF", help="the new level's routed DEF")
    parser.add_argument("--reference", required=True, metavar="DEF", help="the release's routed DEF")
    parser.add_argument("--macro", action="append", required=True, metavar="MASTER",
                        help="master name or glob of the macros, repeatable")
    parser.add_argument("--items", help="file for the keyed items")
    parser.add_argument("--key", help="key prefix of the items, dropin/DESIGN unless given")
    args = parser.parse_args()

    if args.items and os.path.exists(args.items):
        os.remove(args.items)
    try:
        reference = read_def(args.reference, args.macro)
        new = read_def(args.def_file, args.macro)
        results = compare(reference, new)
    except (InputError, UnicodeDecodeError) as error:
        key = args.key or "dropin"
        print(f"dropin_check: error: {error}", file=sys.stderr)
        if args.items:
            write_items(args.items, [("FAIL", f"{key}/run", f"cannot compare: {error}")])
        return 2

    key = args.key or f"dropin/{new['name'] or 'level'}"
    items, failed = [], []
    for group in GROUPS:
        differences, summary = results[group]
        status = "FAIL" if differences else "PASS"
        print(f"{group:12} {status}  {len(differences):6d}  {summary}")
        for text in differences[:SHOWN]:
            print(f"    {text}")
        if len(differences) > SHOWN:
            print(f"    and {len(differences) - SHOWN} more")
        if differences:
            failed.append(f"{group} {len(differences)}")
        items.append((status, f"{key}/{group}", item_text(differences, summary)))
    if failed:
        print(f"FAIL  {key}  {len(failed)} of {len(GROUPS)} groups differ from {args.reference} "
              f"({', '.join(failed)})")
    else:
        print(f"PASS  {key}  all {len(GROUPS)} groups equal to {args.reference}")
    if args.items:
        write_items(args.items, items)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
