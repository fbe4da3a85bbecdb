#!/usr/bin/env python3
import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser(
        description="write a copy of a netlist with the SI pin of one chain element left open")
    parser.add_argument("netlist")
    parser.add_argument("chains", help="chain description of the netlist")
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--position", type=int, required=True, help="flop in shift order, from 1")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    with open(args.chains) as handle:
        chain = json.load(handle)["chains"][args.chain]
    flops = [e for e in chain["elements"] if e["kind"] == "flop"]
    name = flops[args.position - 1]["name"]
    text = open(args.netlist).read()
    written = "\\" + name + " " if re.search(r"[^A-Za-z0-9_]", name) else name + " "
    match = re.search(r"\s" + re.escape(written) + r"\s*\(", text)
    if not match:
        sys.exit(f"no instance {name}")
    start = match.start()
    end = text.find(";", start)
    statement, count = re.subn(r"\.SI\([^)]*\)", ".SI()", text[start:end])
    if count != 1:
        sys.exit(f"{name} has {count} SI pins")
    with open(args.output, "w") as handle:
        handle.write(text[:start] + statement + text[end:])
    print(f"{chain['name']}: SI of flop {args.position}, {name}, left open in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
