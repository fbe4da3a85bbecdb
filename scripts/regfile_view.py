#!/usr/bin/env python3
import argparse
import re
import sys

# groups and attributes that carry power; everything else (pins, timing, areas) is kept as the kit gives it
POWER_GROUPS = ("internal_power", "leakage_power")
POWER_ATTRIBUTES = re.compile(r"^\s*cell_leakage_power\s*:[^;]*;\s*$")
GROUP_START = re.compile(r"^\s*(\w+)\s*\([^)]*\)\s*\{")


def strip_power(lines):
    kept = []
    removed = {name: 0 for name in POWER_GROUPS}
    removed["cell_leakage_power"] = 0
    depth = 0
    for number, line in enumerate(lines, 1):
        if depth:
            depth += line.count("{") - line.count("}")
            if depth < 0:
                raise ValueError(f"line {number}: unbalanced braces inside a power group")
            continue
        match = GROUP_START.match(line)
        if match and match.group(1) in POWER_GROUPS:
            removed[match.group(1)] += 1
            depth = line.count("{") - line.count("}")
            continue
        if POWER_ATTRIBUTES.match(line):
            removed["cell_leakage_power"] += 1
            continue
        kept.append(line)
    if depth:
        raise ValueError("file ends inside a power group")
    return kept, removed


def main():
    parser = argparse.ArgumentParser(description="the regfile's Liberty view without its power groups")
    parser.add_argument("source")
    parser.add_argument("output")
    args = parser.parse_args()
    try:
        with open(args.source) as file:
            lines = file.readlines()
        kept, removed = strip_power(lines)
    except (OSError, ValueError) as error:
        print(f"regfile view: {error}", file=sys.stderr)
        return 1
    if removed["internal_power"] == 0 or removed["cell_leakage_power"] == 0:
        print(f"regfile view: {args.source} has no internal power groups or no cell leakage to remove", file=sys.stderr)
        return 1
    text = "".join(kept)
    if text.count("{") != text.count("}") or not re.search(r"\bpin\s*\(", text):
        print("regfile view: the stripped view is not a whole library", file=sys.stderr)
        return 1
    with open(args.output, "w") as file:
        file.write(f"/* written by scripts/regfile_view.py from {args.source}: the kit's timing and pins, no power groups */\n")
        file.write(text)
    print(f"regfile view: removed {removed['internal_power']} internal power groups, "
          f"{removed['leakage_power']} leakage power groups and {removed['cell_leakage_power']} cell leakage values")
    return 0


if __name__ == "__main__":
    sys.exit(main())
