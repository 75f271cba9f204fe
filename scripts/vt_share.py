#!/usr/bin/env python3
"""SLVT share of the standard cells of a netlist or DEF."""

import argparse
import collections
import re
import sys

import netlist_reader

STANDARD_CELL = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")
VT_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="gate-level Verilog netlist or DEF")
    parser.add_argument("--top", help="top module of a netlist")
    parser.add_argument("--limit-pct", type=float, default=35.0)
    args = parser.parse_args()

    try:
        if args.design.endswith((".def", ".def.gz")):
            design = netlist_reader.read_def(args.design)
        else:
            design = netlist_reader.read_verilog([args.design], args.top)
    except (OSError, netlist_reader.NetlistError) as error:
        print(f"vt_share: FAIL, cannot read {args.design}: {error}")
        return 1

    # COUNT
    # Fill, decap and tap cells are left out: they switch nothing and the
    # flow adds them by area, not by timing.
    by_vt = collections.Counter()
    left_out = collections.Counter()
    for master in design.cells.values():
        match = STANDARD_CELL.search(master)
        physical = PHYSICAL_ONLY.match(master)
        if not match:
            left_out["macros"] += 1
        elif physical:
            left_out[physical.group(1).lower()] += 1
        else:
            by_vt[VT_NAMES[match.group(1)]] += 1

    total = sum(by_vt.values())
    if total == 0:
        print(f"vt_share: FAIL, no standard cell in {args.design}")
        return 1

    # REPORT
    print(f"{'threshold':<10} {'cells':>8} {'share':>8}")
    for vt in ("SLVT", "LVT", "RVT", "SRAM"):
        print(f"{vt:<10} {by_vt[vt]:>8} {100.0 * by_vt[vt] / total:>7.2f}%")
    print(f"{'total':<10} {total:>8}")
    print("left out: " + (", ".join(f"{name} {count}" for name, count in sorted(left_out.items())) or "none"))

    share = 100.0 * by_vt["SLVT"] / total
    verdict = "PASS" if share <= args.limit_pct else "FAIL"
    print(f"vt_share: {verdict}, SLVT {share:.2f}% of {total} cells (limit {args.limit_pct:g}%)")
    print(f"FIGURE slvt_share_pct {share:.2f}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
