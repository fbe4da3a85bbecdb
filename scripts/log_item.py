#!/usr/bin/env python3
import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="a check's keyed item, from its exit status and its log's verdict")
    parser.add_argument("--key", required=True)
    parser.add_argument("--status", type=int, required=True, help="the check's exit status")
    parser.add_argument("--log", required=True)
    parser.add_argument("--pass", dest="passed", required=True, help="pattern of the passing verdict")
    parser.add_argument("--fail", dest="failed", required=True, help="pattern of the failing verdict")
    parser.add_argument("--items", required=True)
    args = parser.parse_args()

    def verdict(pattern):
        for line in lines:
            match = re.search(pattern, line)
            if match:
                text = line[match.start():].strip()
                return text if len(text) <= 120 else text[:117] + "..."
        return None

    try:
        with open(args.log, errors="replace") as file:
            lines = file.read().splitlines()
    except OSError as error:
        lines = []
        missing = f"{args.log}: {error.strerror}"
    else:
        missing = None

    # a pass needs both the verdict and a clean exit; anything short of a verdict is a check that did not run
    passed, failed = verdict(args.passed), verdict(args.failed)
    if passed and not failed and args.status == 0:
        status, key, text = "PASS", args.key, passed
    elif failed:
        status, key, text = "FAIL", args.key, failed
    else:
        status, key = "FAIL", args.key + "/run"
        text = missing or f"exit {args.status} with no verdict in {args.log}"
    print(f"{status}  {key}  {text}")
    os.makedirs(os.path.dirname(args.items) or ".", exist_ok=True)
    with open(args.items, "w") as file:
        file.write(f"{status}\t{key}\t{text}\n")
    return 0 if status == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
