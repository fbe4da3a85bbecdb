#!/usr/bin/env python3
"""Feed points of the top's supply nets for sign-off's drop analysis.

Bumps lie on a 50 um pitch from the die's corner, VDD and VSS alternating as a checkerboard. A bump's
16 um pad joins every M9 stripe of its net that lies under it, so each of those stripes is fed at points
2 um apart along the pad. Prints the [power] sources lines of signoff/cna_top.shared.toml.
"""
import re
import sys

PITCH = 50.0
BUMP = 16.0
STEP = 2.0


def stripes(def_path):
    found = {"VDD": [], "VSS": []}
    net = None
    units = 1000.0
    in_special = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                die = (numbers[2] / units, numbers[3] / units)
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                in_special = False
            elif in_special:
                start = re.match(r"\s*-\s+(\S+)", line)
                if start:
                    net = start.group(1)
                wire = re.search(r"M9 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\d+) \)", line)
                if wire and net in found and wire.group(4) in ("*", wire.group(2)):
                    x = float(wire.group(2)) / units
                    found[net].append((x, float(wire.group(3)) / units, float(wire.group(5)) / units,
                                       float(wire.group(1)) / units))
    return die, found


def main():
    die, found = stripes(sys.argv[1])
    if not found["VDD"] or not found["VSS"]:
        sys.exit("no vertical M9 stripes of VDD and VSS in the DEF")
    points = {"VDD": [], "VSS": []}
    columns = int(die[0] // PITCH)
    rows = int(die[1] // PITCH)
    for column in range(columns + 1):
        for row in range(rows + 1):
            x = (column + 0.5) * PITCH
            y = (row + 0.5) * PITCH
            if x > die[0] or y > die[1]:
                continue
            net = "VDD" if (column + row) % 2 == 0 else "VSS"
            under = [s for s in found[net] if abs(s[0] - x) < (BUMP + s[3]) / 2]
            if not under:
                sys.exit(f"no {net} stripe under the bump at {x:.1f} {y:.1f}")
            for stripe in sorted(under):
                for step in range(int(BUMP / STEP) + 1):
                    dy = step * STEP - BUMP / 2
                    if stripe[1] <= y + dy <= stripe[2]:
                        points[net].append((stripe[0], y + dy))
    for net in ("VDD", "VSS"):
        print(f"sources.{net} = [")
        for x, y in points[net]:
            print(f'  ["M9", {x:.3f}, {y:.3f}],')
        print("]")


if __name__ == "__main__":
    main()
