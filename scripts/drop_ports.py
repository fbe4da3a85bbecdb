#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

# an instance statement: cell, name (plain or escaped) and connections, through its closing ");"
INSTANCE = re.compile(r"^[ \t]*([A-Za-z_][\w$]*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)[ \t]*\(.*?\);[ \t]*\n",
                      re.MULTILINE | re.DOTALL)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}


def main():
    parser = argparse.ArgumentParser(description="copy a netlist with some of its top's ports turned into internal nets"
                                                 " and some of its instances left out")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", default=[])
    parser.add_argument("--instance", action="append", default=[],
                        help="name pattern of the top's instances to leave out, such as spare cells")
    parser.add_argument("--keep", action="append", default=[], metavar="NAME",
                        help="instance to keep although a pattern of --instance matches it, such as a spare cell "
                             "that an ECO took")
    parser.add_argument("--keep-file", action="append", default=[], metavar="FILE",
                        help="file of such instances, one name a line")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    if not args.port and not args.instance:
        parser.error("give --port or --instance")
    keep = set(args.keep)
    for path in args.keep_file:
        try:
            with open(path) as handle:
                keep.update(line.strip() for line in handle if line.strip() and not line.startswith("#"))
        except OSError as error:
            sys.exit(f"{path}: {error.strerror}")
    if keep and not args.instance:
        parser.error("--keep and --keep-file need --instance")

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

    # instances, whole statements; their nets stay declared
    if args.instance:
        matched = {pattern: 0 for pattern in args.instance}
        kept = []

        def drop(statement):
            if statement.group(1) in KEYWORDS:
                return statement.group(0)
            name = statement.group(2).lstrip("\\")
            hits = [pattern for pattern in args.instance if fnmatch.fnmatchcase(name, pattern)]
            if hits and name in keep:
                kept.append(name)
                return statement.group(0)
            for pattern in hits:
                matched[pattern] += 1
            return "" if hits else statement.group(0)

        first_line = body.index("\n") + 1
        body = body[:first_line] + INSTANCE.sub(drop, body[first_line:])
        for pattern, count in matched.items():
            if count == 0 and not any(fnmatch.fnmatchcase(name, pattern) for name in kept):
                sys.exit(f"{args.top}: no instance matches {pattern}")
            print(f"{args.top}: {count} instances matching {pattern} left out")
        # every name to keep must be a matched instance, so that a stale or mistyped list fails here
        missing = sorted(keep - set(kept))
        if missing:
            sys.exit(f"{args.top}: {len(missing)} of the instances to keep are not among those matched, "
                     f"first {missing[0]}")
        if keep:
            print(f"{args.top}: {len(kept)} kept: {' '.join(sorted(kept))}")
    with open(args.output, "w") as handle:
        handle.write(text[:start.end()] + header + body + text[body_end:])
    return 0


if __name__ == "__main__":
    sys.exit(main())
