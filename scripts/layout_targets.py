#!/usr/bin/env python3
import argparse
import os
import re
import sys

SLVT = re.compile(r"_(SL|SLVT)$")
# fill, decap and tap cells stand in no netlist
PHYSICAL_ONLY = {"SPACER", "WELLTAP", "ANTENNACELL"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SIDEWAYS = {"E", "W", "FE", "FW"}


class InputError(Exception):
    pass


# lef: each macro's class, subclass and size
def read_lef(path, macros):
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    name = None
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] == "MACRO" and name is None:
            if len(words) != 2:
                raise InputError(f"{path}:{number}: malformed MACRO")
            name = words[1]
            macros[name] = {"class": None, "subclass": None, "size": None}
        elif name is None:
            continue
        elif words == ["END", name]:
            if macros[name]["class"] is None or macros[name]["size"] is None:
                raise InputError(f"{path}:{number}: macro {name} has no CLASS or no SIZE")
            name = None
        elif words[0] == "CLASS":
            if words[-1] != ";" or len(words) not in (3, 4):
                raise InputError(f"{path}:{number}: malformed CLASS in {name}")
            macros[name]["class"] = words[1]
            macros[name]["subclass"] = words[2] if len(words) == 4 else None
        elif words[0] == "SIZE":
            try:
                if len(words) != 5 or words[2] != "BY" or words[4] != ";":
                    raise ValueError
                macros[name]["size"] = (float(words[1]), float(words[3]))
            except ValueError:
                raise InputError(f"{path}:{number}: malformed SIZE in {name}")
    if name is not None:
        raise InputError(f"{path}: macro {name} has no END")


# def: the name, units, die and every component with its place
def read_def(path):
    design = {"name": None, "units": None, "die": None, "components": {}}
    try:
        file = open(path)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    with file:
        lines = enumerate(file, 1)
        for number, line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN" and len(words) == 3:
                design["name"] = words[1]
            elif words[0] == "UNITS":
                if words[1:3] != ["DISTANCE", "MICRONS"] or not words[3].isdigit():
                    raise InputError(f"{path}:{number}: bad UNITS")
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [word for word in words[1:] if word not in ("(", ")", ";")]
                try:
                    values = [int(word) for word in numbers]
                except ValueError:
                    raise InputError(f"{path}:{number}: bad DIEAREA")
                if len(values) < 4 or len(values) % 2:
                    raise InputError(f"{path}:{number}: bad DIEAREA")
                xs, ys = values[0::2], values[1::2]
                design["die"] = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "COMPONENTS":
                if len(words) != 3 or not words[1].isdigit():
                    raise InputError(f"{path}:{number}: bad COMPONENTS header")
                read_components(path, lines, int(words[1]), design["components"])
                break
    for key, what in (("name", "DESIGN"), ("units", "UNITS DISTANCE MICRONS"), ("die", "DIEAREA")):
        if design[key] is None:
            raise InputError(f"{path}: no {what} before COMPONENTS")
    if not design["components"]:
        raise InputError(f"{path}: no COMPONENTS section")
    return design


def read_components(path, lines, count, components):
    statement = []
    for number, line in lines:
        words = line.split()
        if not statement and words[:2] == ["END", "COMPONENTS"]:
            if len(components) != count:
                raise InputError(f"{path}:{number}: COMPONENTS declares {count}, holds {len(components)}")
            return
        statement += words
        if statement and statement[-1] == ";":
            components.update([parse_component(statement, f"{path}:{number}")])
            statement = []
    raise InputError(f"{path}: COMPONENTS has no END, the file is truncated")


def parse_component(words, where):
    if len(words) < 4 or words[0] != "-":
        raise InputError(f"{where}: malformed component '{' '.join(words)}'")
    place = None
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
            fields = words[index + 1:index + 5]
            if len(fields) < 4 or fields[0] != "(" or fields[3] != ")" or words[index + 5] not in ORIENTATIONS:
                raise InputError(f"{where}: malformed place of {words[1]}")
            try:
                place = (int(fields[1]), int(fields[2]), words[index + 5])
            except ValueError:
                raise InputError(f"{where}: malformed place of {words[1]}")
    return words[1], {"master": words[2], "place": place}


def logic_cells(design, macros):
    counted, left_out = [], 0
    for name, component in design["components"].items():
        macro = macros.get(component["master"])
        if macro is None:
            raise InputError(f"no LEF macro for {component['master']} (component {name})")
        if macro["class"] == "CORE" and macro["subclass"] not in PHYSICAL_ONLY:
            counted.append(component["master"])
        else:
            left_out += 1
    return counted, left_out


def slvt_share(design, macros, args):
    counted, left_out = logic_cells(design, macros)
    if not counted:
        raise InputError(f"{design['name']} places no logic cell")
    slvt = sum(1 for master in counted if SLVT.search(master))
    share = 100 * slvt / len(counted)
    rvt = 100 * sum(1 for master in counted if master.endswith("_ASAP7_75t_R")) / len(counted)
    lvt = 100 * sum(1 for master in counted if master.endswith("_ASAP7_75t_L")) / len(counted)
    return share <= args.max, (f"{share:.1f} % of {len(counted):,} logic cells ({slvt:,} SLVT; RVT {rvt:.1f} %, "
                               f"LVT {lvt:.1f} %), at most {args.max:g} %; tie cells counted, {left_out:,} fill, "
                               f"decap and tap cells and macros not")


def aspect_ratio(design, macros, args):
    left, bottom, right, top = design["die"]
    width, height = (right - left) / design["units"], (top - bottom) / design["units"]
    if width <= 0 or height <= 0:
        raise InputError(f"{design['name']}: empty DIEAREA")
    ratio = height / width
    return args.min <= ratio <= args.max, (f"{ratio:.2f}:1, {height:.3f} um high over {width:.3f} um wide, "
                                           f"{args.min:g} to {args.max:g}")


def channels(design, macros, args):
    boxes = []
    for name, component in sorted(design["components"].items()):
        if component["master"] != args.block:
            continue
        macro = macros.get(args.block)
        if macro is None:
            raise InputError(f"no LEF macro for {args.block}")
        if component["place"] is None:
            raise InputError(f"{name} is not placed")
        x, y, orientation = component["place"]
        width, height = (round(size * design["units"]) for size in macro["size"])
        if orientation in SIDEWAYS:
            width, height = height, width
        boxes.append((name, x, y, x + width, y + height))

    # each block and the nearest one above it that shares some of its width
    gaps = []
    for name, left, bottom, right, top in boxes:
        above = [(other_bottom - top, other) for other, other_left, other_bottom, other_right, _ in boxes
                 if other != name and other_bottom >= bottom and other_left < right and other_right > left]
        if above:
            gap, other = min(above)
            gaps.append((gap / design["units"], name, other))
    if not gaps:
        raise InputError(f"{design['name']}: no two {args.block} instances stand one above the other")
    widest = max(gaps)
    narrowest = min(gaps)
    return widest[0] <= args.max, (f"widest {widest[0]:.3f} um between {widest[1]} and {widest[2]}, narrowest "
                                   f"{narrowest[0]:.3f} um, {len(gaps)} channels, at most {args.max:g} um")


CHECKS = {"slvt_share": slvt_share, "aspect_ratio": aspect_ratio, "slice_channels": channels}


def main():
    parser = argparse.ArgumentParser(description="layout targets of a routed level that sign-off does not measure")
    parser.add_argument("check", choices=sorted(CHECKS))
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro views")
    parser.add_argument("--min", type=float, help="lowest aspect ratio, height over width")
    parser.add_argument("--max", type=float, required=True,
                        help="highest SLVT share in percent, aspect ratio, or channel in um")
    parser.add_argument("--block", default="cna_slice", help="the macro whose channels are measured")
    parser.add_argument("--items", help="file for the keyed item")
    parser.add_argument("--key", help="the item's key, CHECK/DESIGN unless given")
    args = parser.parse_args()
    if args.check == "aspect_ratio" and args.min is None:
        parser.error("aspect_ratio needs --min")

    if args.items and os.path.exists(args.items):
        os.remove(args.items)
    key = args.key
    try:
        macros = {}
        for path in args.lef:
            read_lef(path, macros)
        design = read_def(args.def_file)
        key = key or f"{args.check}/{design['name']}"
        passed, text = CHECKS[args.check](design, macros, args)
        status = "PASS" if passed else "FAIL"
    except (InputError, UnicodeDecodeError) as error:
        key = f"{key or args.check}/run"
        status, text = "FAIL", f"cannot measure: {error}"
    print(f"{status}  {key}  {text}")
    if args.items:
        with open(args.items, "w") as file:
            file.write(f"{status}\t{key}\t{text}\n")
    if key.endswith("/run"):
        return 2
    return 0 if status == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
