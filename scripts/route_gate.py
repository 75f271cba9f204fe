#!/usr/bin/env python3
import argparse
import os
import re
import sys

CORNER_LINE = re.compile(
    r"^(?P<corner>\w+)\s+(?P<check>setup|hold)\s+(?P<clock>\w+)\s+WNS\s+(?P<wns>-?[\d.]+)\s+ps\s+"
    r"TNS\s+(?P<tns>-?[\d.]+)\s+ps\s+failing\s+(?P<failing>\d+)\s*$")


def pending_keys(path):
    keys = set()
    if not os.path.exists(path):
        return keys
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def read_corners(path, mode):
    items = []
    with open(path) as handle:
        lines = [line for line in handle if line.strip()]
    if not lines:
        raise ValueError(f"{path}: empty report")
    for line in lines:
        match = CORNER_LINE.match(line.strip())
        if not match:
            raise ValueError(f"{path}: unparsed line: {line.strip()}")
        key = f"route-gate/slack/{mode}/{match['corner']}/{match['check']}/{match['clock']}"
        items.append((key, float(match["wns"]), int(match["failing"])))
    return items


def count_drc(path):
    # An empty report from the router means no marker; each marker starts with "violation type".
    with open(path) as handle:
        lines = [line for line in handle if line.strip()]
    markers = sum(1 for line in lines if line.lstrip().lower().startswith("violation type"))
    if lines and not markers:
        raise ValueError(f"{path}: no marker parsed from {len(lines)} lines")
    return markers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corners", nargs="+", required=True, metavar="MODE=FILE",
                        help="per-mode corner summaries of the routed design")
    parser.add_argument("--drc", required=True, help="router DRC report")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    listed = pending_keys(args.pending)
    failures = 0
    try:
        items = []
        for entry in args.corners:
            mode, path = entry.split("=", 1)
            items += read_corners(path, mode)
        markers = count_drc(args.drc)
    except (OSError, ValueError) as error:
        print(f"route gate: FAIL, {error}")
        return 1

    for key, wns, failing in items:
        state = "pass"
        if wns < 0:
            state = "listed" if key in listed else "FAIL"
            failures += state == "FAIL"
        print(f"{key:55s} WNS {wns:9.1f} ps  failing {failing:6d}  {state}")

    state = "pass"
    if markers:
        state = "listed" if "route-gate/drc" in listed else "FAIL"
        failures += state == "FAIL"
    print(f"{'route-gate/drc':55s} markers {markers}  {state}")

    print(f"route gate: {'FAIL' if failures else 'PASS'}, {failures} unlisted misses")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
