#!/usr/bin/env python3
"""Write a speed grade's design file from a release's: the same sources and bench, the grade's core clock
period in the clock list and in every bench run, and the grade's flow constraints. Without a period the
clocks and bench runs stay the release's."""
import argparse
import json


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="the release's design file")
    parser.add_argument("--period-ns", type=float, help="the grade's core clock period")
    parser.add_argument("--clock", default="clk", help="the core clock's port")
    parser.add_argument("--sdc", required=True, help="the grade's flow constraints")
    parser.add_argument("--config", help="the grade's flow settings, if the level has a file of its own")
    parser.add_argument("--prefix", default="", help="folder of patched copies of rtl/, tb/ and model/")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    design = json.load(open(args.design))

    def prefixed(path):
        if args.prefix and path.split("/")[0] in ("rtl", "tb", "model"):
            return args.prefix.rstrip("/") + "/" + path
        return path

    design["files"] = [prefixed(path) for path in design["files"]]
    design["bench"]["files"] = [prefixed(path) for path in design["bench"]["files"]]
    design["model"] = prefixed(design["model"])

    if args.period_ns is not None:
        clocks = [clock for clock in design["clocks"] if clock["port"] == args.clock]
        if len(clocks) != 1:
            raise SystemExit(f"{args.design}: no single clock on port {args.clock}")
        clocks[0]["period_ns"] = args.period_ns
        clocks[0]["target_ns"] = args.period_ns

        runs = design["bench"]["plusargs"]
        if any("+period_ns=" in run for run in runs):
            raise SystemExit(f"{args.design}: a bench run already sets its period")
        design["bench"]["plusargs"] = [f"{run} +period_ns={args.period_ns:g}" for run in runs]

    design["flow"]["sdc"] = [args.sdc]
    if args.config:
        design["flow"]["config"] = args.config

    with open(args.out, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")


if __name__ == "__main__":
    main()
