#!/usr/bin/env python3
"""Holds an ECO's layout to its start: every start cell stays, with its master, place and orientation,
but fill cells on whose sites a new cell now stands."""
import argparse
import fnmatch
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(PLACED|FIXED|FIRM|LOCKED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_def(path):
    cells = {}
    units = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                inside = False
            elif inside and line.lstrip().startswith("-"):
                match = COMPONENT.match(line)
                if not match:
                    raise ValueError(f"{path}: unplaced or unread component: {line.strip()}")
                name, master, _, x, y, orient = match.groups()
                cells[name] = (master, int(x), int(y), orient)
    if units is None or not cells:
        raise ValueError(f"{path}: no units or no components")
    return units, cells


def read_widths(paths):
    widths = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    widths[macro] = float(words[1])
    return widths


def report(status, key, text, items):
    line = f"{status}\t{key}\t{text}"
    print(f"{status}  {key}  {text}")
    if items:
        with open(items, "a") as handle:
            handle.write(line + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--fill", action="append", default=[], help="fill cell masters, as patterns")
    parser.add_argument("--key", default="eco_start")
    parser.add_argument("--items")
    args = parser.parse_args()

    try:
        units, start = read_def(args.start)
        final_units, final = read_def(args.final)
        if final_units != units:
            raise ValueError("the two layouts have other units")
        widths = read_widths(args.lef)
        if not widths:
            raise ValueError("no cell sizes in the LEF files")
    except (OSError, ValueError) as error:
        report("FAIL", args.key, f"cannot compare: {error}", args.items)
        return 2

    def is_fill(master):
        return any(fnmatch.fnmatch(master, pattern) for pattern in args.fill)

    def span(cell):
        master, x, y, _ = cell
        if master not in widths:
            raise KeyError(master)
        return y, x, x + round(widths[master] * units)

    added = {name: cell for name, cell in final.items() if name not in start}
    rows = {}
    try:
        for cell in added.values():
            if not is_fill(cell[0]):
                y, left, right = span(cell)
                rows.setdefault(y, []).append((left, right))
    except KeyError as error:
        report("FAIL", args.key, f"cannot compare: no size for {error}", args.items)
        return 2

    changed, removed, fill_gone, fill_open = [], [], [], []
    for name, cell in start.items():
        if name in final:
            if final[name] != cell:
                changed.append(name)
        elif not is_fill(cell[0]):
            removed.append(name)
        else:
            y, left, right = span(cell)
            if any(left < to and right > frm for frm, to in rows.get(y, [])):
                fill_gone.append(name)
            else:
                fill_open.append(name)

    status = 0
    for item, label, names in (("changed", "start cells moved, turned or resized", changed),
                               ("removed", "start cells removed that are not fill", removed),
                               ("fill_open", "fill cells removed where no new cell stands", fill_open)):
        if names:
            status = 1
            report("FAIL", f"{args.key}/{item}", f"{len(names)} {label}, first: {', '.join(sorted(names)[:3])}",
                   args.items)
    new_cells = sum(1 for cell in added.values() if not is_fill(cell[0]))
    new_fill = len(added) - new_cells
    unchanged = len(start) - len(fill_gone) - len(changed) - len(removed) - len(fill_open)
    text = (f"{unchanged} of {len(start)} start cells unchanged; {len(fill_gone)} fill cells "
            f"under {new_cells} new cells; {new_fill} new fill cells")
    report("FAIL" if status else "PASS", args.key, text, args.items)
    return status


if __name__ == "__main__":
    sys.exit(main())
