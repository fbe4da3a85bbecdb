#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="copy a netlist with some of its top's ports turned into internal nets")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    start = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\(", text)
    if not start:
        sys.exit(f"no module {args.top} in {args.netlist}")
    header_end = text.index(");", start.end())
    header = text[start.end():header_end]
    body_end = text.index("endmodule", header_end)
    body = text[header_end:body_end]
    for port in args.port:
        names = [name.strip() for name in header.split(",")]
        if port not in names:
            sys.exit(f"{args.top} has no port {port}")
        header = ",".join(part for part in header.split(",") if part.strip() != port)
        body, count = re.subn(r"(\n\s*)output(\s+(\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;",
                              r"\1wire\2" + port + ";", body)
        if count != 1:
            sys.exit(f"{args.top}: {count} declarations of output {port}")
    with open(args.output, "w") as handle:
        handle.write(text[:start.end()] + header + body + text[body_end:])
    return 0


if __name__ == "__main__":
    sys.exit(main())
