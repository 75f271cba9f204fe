#!/usr/bin/env python3
"""Copy a DEF with one component moved along x, for the metal-only check's bad input."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--dx", type=int, required=True, help="shift in database units")
    args = parser.parse_args()

    pattern = re.compile(r"^(\s*-\s+" + re.escape(args.cell) + r"\s+\S+.*?\+\s*(?:PLACED|FIXED)\s*\(\s*)(-?\d+)(\s)")
    moved = 0
    with open(args.source) as source, open(args.output, "w") as output:
        for line in source:
            match = pattern.match(line)
            if match:
                line = match.group(1) + str(int(match.group(2)) + args.dx) + match.group(3) + line[match.end():]
                moved += 1
            output.write(line)
    if moved != 1:
        sys.exit(f"move_cell: {moved} components named {args.cell}")
    print(f"move_cell: {args.cell} moved by {args.dx} units in {args.output}")


if __name__ == "__main__":
    main()
