#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys

# Outside braced names, a resolved SDC holds no variable, script, procedure or sign-off helper.
UNRESOLVED = re.compile(r"\$|\benv\(|(^|[\[;])\s*(source|proc|at_mean_arrival|mean_clock_arrival)\b")
BRACED = re.compile(r"\{[^{}]*\}")


def unresolved_lines(path):
    found = []
    with open(path, errors="replace") as sdc:
        for number, line in enumerate(sdc, 1):
            if line.lstrip().startswith("#"):
                continue
            if UNRESOLVED.search(BRACED.sub("", line)):
                found.append(f"{number}: {line.strip()}")
    return found


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as view:
        for block in iter(lambda: view.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Lists the hand-off views with their sizes and SHA-256 sums.")
    parser.add_argument("--root", required=True, help="hand-off folder, to which the views are relative")
    parser.add_argument("--out", required=True, help="manifest to write")
    parser.add_argument("--release", help="the release that the views make up")
    parser.add_argument("views", nargs="+", help="every view that the hand-off must hold")
    args = parser.parse_args()

    errors = []
    rows = []
    for name in args.views:
        path = os.path.join(args.root, name)
        if not os.path.isfile(path):
            errors.append(f"{name}: missing")
            continue
        size = os.path.getsize(path)
        if size == 0:
            errors.append(f"{name}: empty")
            continue
        if name.endswith(".sdc"):
            errors += [f"{name}:{line}" for line in unresolved_lines(path)[:5]]
        rows.append(f"{sha256(path)}  {size:>12}  {name}")

    if os.path.exists(args.out):
        os.remove(args.out)
    if errors:
        for error in errors:
            print(f"error: {error}")
        print(f"hand-off incomplete: {len(errors)} errors in {len(args.views)} views")
        return 1

    with open(args.out, "w") as manifest:
        manifest.write("# written by scripts/handoff_manifest.py\n")
        if args.release:
            manifest.write(f"# release {args.release}\n")
        manifest.write("# sha256, bytes, file relative to this folder\n")
        manifest.write("\n".join(rows) + "\n")
    print(f"{args.out}: {len(rows)} views")
    return 0


if __name__ == "__main__":
    sys.exit(main())
