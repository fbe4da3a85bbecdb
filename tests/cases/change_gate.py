#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(
        description="write a copy of a netlist with one AND gate of the logic turned into an OR gate")
    parser.add_argument("netlist")
    parser.add_argument("--skip", type=int, default=100, help="AND gates passed over before the one changed")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    gates = [m for m in re.finditer(r"\n\s*AND2x2_ASAP7_75t_(\w+)\s+(\S+)\s*\(", text)
             if not m.group(2).startswith("scan_")]
    if len(gates) <= args.skip:
        sys.exit(f"only {len(gates)} AND gates in {args.netlist}")
    gate = gates[args.skip]
    start = gate.start() + gate.group(0).index("AND2x2")
    with open(args.output, "w") as handle:
        handle.write(text[:start] + "OR2x2" + text[start + len("AND2x2"):])
    print(f"{gate.group(2)}: AND2x2_ASAP7_75t_{gate.group(1)} made OR2x2_ASAP7_75t_{gate.group(1)} in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
