#!/usr/bin/env python3
import argparse
import json
import sys

from netlist import read_verilog


def channels(description):
    found = []
    for chain in description["chains"]:
        found.append((int(chain["scan_in"][8:-1]), chain["name"], chain["length"], chain["inverted"]))
    for feed in description["feeds"]:
        if "length" not in feed:
            sys.exit(f"{feed['scan_in']} has no length: the block's chain description is missing")
        found.append((int(feed["scan_in"][8:-1]), f"{feed['block']}.chain{feed['block_chain']}", feed["length"],
                      feed["inverted"]))
    return sorted(found)


def main():
    parser = argparse.ArgumentParser(description="write the scan shift testbench's design include")
    parser.add_argument("chains", help="chain description of the level")
    parser.add_argument("--netlist", required=True, help="netlist whose top ports the instance connects")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held during shift")
    parser.add_argument("--margin", type=int, default=128)
    parser.add_argument("--out-dir", required=True, help="folder for scan_chains.svh and scan_dut.svh")
    args = parser.parse_args()

    with open(args.chains) as handle:
        description = json.load(handle)
    if description["errors"]:
        sys.exit(f"{args.chains} lists errors; the chain check must pass first")
    modules = read_verilog(args.netlist)
    module = modules[description["design"]]
    table = channels(description)
    width = description["scan_in_width"]
    if [index for index, *_ in table] != list(range(width)):
        sys.exit(f"scan channels {[index for index, *_ in table]} do not cover scan_in[{width - 1}:0]")
    held = dict(item.split("=") for item in args.hold)

    lines = [f"localparam int CHANNELS = {width};",
             f"localparam int CYCLES = {max(length for _, _, length, _ in table) + args.margin};",
             "localparam int LENGTH [CHANNELS] = '{" + ", ".join(str(t[2]) for t in table) + "};",
             "localparam bit INVERTED [CHANNELS] = '{" + ", ".join(str(int(t[3])) for t in table) + "};",
             "localparam string NAME [CHANNELS] = '{" + ", ".join(f'"{t[1]}"' for t in table) + "};"]
    with open(f"{args.out_dir}/scan_chains.svh", "w") as handle:
        handle.write("\n".join(lines) + "\n")

    lines = [f"{module.name} dut ("]
    connections = []
    for port in module.ports:
        direction = module.directions[port]
        if port in ("clk", "scan_en", "scan_in", "scan_out"):
            connections.append(f"  .{port}({port})")
        elif port in held:
            connections.append(f"  .{port}({held[port]})")
        elif direction == "input":
            connections.append(f"  .{port}('x)")
        else:
            connections.append(f"  .{port}()")
    lines.append(",\n".join(connections))
    lines.append(");")
    with open(f"{args.out_dir}/scan_dut.svh", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
