#!/usr/bin/env python3
import argparse
import os
import re
import sys

STATUSES = ("PASS", "FAIL")
KEY = re.compile(r"^[A-Za-z0-9_.\-\[\]/]+$")


# one item a line: status, key and text, separated by tabs
def read_items(path, scope):
    items, problems = [], []
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        return [], [f"{path}: {error.strerror}, so the check did not run or did not finish"]
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if len(fields) != 3 or fields[0] not in STATUSES or not KEY.match(fields[1]):
            problems.append(f"{path}:{number}: unreadable item '{line}'")
            continue
        status, key, text = fields
        if key != scope and not key.startswith(scope + "/"):
            problems.append(f"{path}:{number}: {key} lies outside {scope}")
            continue
        items.append((key, status, text))
    if not items and not problems:
        problems.append(f"{path}: no items")
    return items, problems


def read_pending(path):
    rows = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split(None, 1)
            if not words or words[0].startswith("#") or ":" in words[0]:
                continue
            if words[0] in rows:
                raise ValueError(f"{path}:{number}: {words[0]} is listed twice")
            rows[words[0]] = (number, words[1].strip() if len(words) > 1 else "")
    return rows


def in_scope(key, scopes):
    return any(key == scope or key.startswith(scope + "/") for scope in scopes)


def main():
    parser = argparse.ArgumentParser(description="compare the project's check items with the pending list")
    parser.add_argument("items", nargs="+", metavar="CHECK.LEVEL.items",
                        help="item files; the name gives the scope CHECK/LEVEL of the keys inside")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--complete", action="store_true",
                        help="the files hold every project check, so a row outside them is stale")
    parser.add_argument("--not-run", action="append", default=[], metavar="CHECK/LEVEL",
                        help="a project check left out of this run, whose rows are not judged")
    args = parser.parse_args()

    try:
        rows = read_pending(args.pending)
    except (OSError, ValueError) as error:
        print(f"pending items: error: {error}")
        return 2

    printed = {}
    misses = []
    scopes = []
    for path in args.items:
        name = os.path.basename(path)
        if not name.endswith(".items") or name.count(".") != 2:
            print(f"pending items: error: {path} is not named CHECK.LEVEL.items")
            return 2
        scope = "/".join(name.split(".")[:2])
        scopes.append(scope)
        items, problems = read_items(path, scope)
        if problems:
            items.append((scope + "/run", "FAIL", "; ".join(problems)))
        for key, status, text in items:
            if key in printed:
                misses.append(f"{key}: printed twice")
            printed[key] = (status, text)

    # each failure, and whether a row stands for it
    listed = []
    for key, (status, text) in sorted(printed.items()):
        if status == "PASS":
            continue
        if key.endswith("/run"):
            misses.append(f"{key}: the check cannot run ({text}), which no row excuses")
        elif key in rows:
            listed.append(f"{key}: {text}")
        else:
            misses.append(f"{key}: {text}")

    # rows that match nothing failing, where the check ran
    broken = [key[:-len("/run")] for key, (status, _) in printed.items() if key.endswith("/run") and status == "FAIL"]
    for key, (number, _) in sorted(rows.items(), key=lambda row: row[1][0]):
        if key.endswith("/run"):
            misses.append(f"{args.pending}:{number}: {key} would excuse a check that cannot run")
        elif in_scope(key, broken):
            continue
        elif key in printed:
            if printed[key][0] == "PASS":
                misses.append(f"{args.pending}:{number}: {key} passes ({printed[key][1]}), remove the row")
        elif in_scope(key, scopes) or (args.complete and not in_scope(key, args.not_run)):
            misses.append(f"{args.pending}:{number}: {key} is never printed, remove or rename the row")

    passed = sum(1 for status, _ in printed.values() if status == "PASS")
    for line in listed:
        print(f"OPEN  {line}")
    for line in misses:
        print(f"FAIL  {line}")
    verdict = "FAIL" if misses else "PASS"
    print(f"PROJECT CHECKS {verdict}: {len(printed)} items from {len(args.items)} checks, {passed} passed, "
          f"{len(listed)} open on the pending list, {len(misses)} failed")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
