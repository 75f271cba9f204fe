#!/usr/bin/env python3
"""Scan shift check of a stitched netlist: shape for the testbench, then the verdict on its log."""

import argparse
import re
import sys

import netlist_reader

SCAN_FLOP = re.compile(r"^SDF")
OTHER_FLOP = re.compile(r"^(DFF|ASYNC)")
CHAIN_LINE = re.compile(r"^SCAN chain (\d+) length (\d+) inverted (\d)")
FAULT_LINE = re.compile(r"^SCAN chain (\d+) (BROKEN|MISORDERED)")
MARGIN_CYCLES = 256


def read_shape(path, top):
    if path.endswith((".def", ".def.gz")):
        design = netlist_reader.read_def(path)
    else:
        design = netlist_reader.read_verilog([path], top)
    chains = sum(1 for port in design.ports if re.fullmatch(r"scan_in(\[\d+\])?", port))
    # Spare flops are kept off the chains by name.
    masters = [master for cell, master in design.cells.items() if not cell.startswith("spare_")]
    spares = [master for cell, master in design.cells.items() if cell.startswith("spare_")]
    scan_flops = sum(1 for master in masters if SCAN_FLOP.match(master))
    other_flops = sum(1 for master in masters if OTHER_FLOP.match(master))
    spare_flops = sum(1 for master in spares if SCAN_FLOP.match(master) or OTHER_FLOP.match(master))
    return chains, scan_flops, other_flops, spare_flops


def prepare(args):
    chains, scan_flops, _, _ = read_shape(args.netlist, args.top)
    if chains == 0 or scan_flops == 0:
        print(f"scan_shift: FAIL, {args.netlist} has {chains} scan inputs and {scan_flops} scan flops",
              file=sys.stderr)
        return 1
    longest = -(-scan_flops // chains)
    print(chains, 2 * longest + MARGIN_CYCLES)
    return 0


def check(args):
    chains, scan_flops, other_flops, spare_flops = read_shape(args.netlist, args.top)
    lengths = {}
    inverted = {}
    faults = []
    done = False
    try:
        with open(args.log) as log:
            for line in log:
                line = line.strip()
                match = CHAIN_LINE.match(line)
                if match:
                    lengths[int(match.group(1))] = int(match.group(2))
                    inverted[int(match.group(1))] = int(match.group(3))
                elif FAULT_LINE.match(line):
                    faults.append(line)
                elif line.startswith("SCAN DONE"):
                    done = True
    except OSError as error:
        print(f"scan_shift: FAIL, no simulation log: {error}")
        return 1

    # TABLE
    print(f"{'chain':>5} {'length':>7} {'inverted':>9}")
    for chain in range(chains):
        if chain in lengths:
            print(f"{chain:>5} {lengths[chain]:>7} {inverted[chain]:>9}")
        else:
            print(f"{chain:>5} {'-':>7} {'-':>9}")
    for fault in faults:
        print(fault)
    print(f"scan flops {scan_flops}, other flops {other_flops} (off the chains), spare flops {spare_flops} (off the chains)")

    # VERDICT
    problems = []
    if not done:
        problems.append("the simulation did not finish")
    if faults:
        problems.append(f"{len(faults)} of {chains} chains broken or misordered")
    if done and not faults:
        if len(lengths) != chains:
            problems.append(f"{len(lengths)} chain results for {chains} chains")
        shifted = sum(lengths.values())
        if shifted != scan_flops:
            problems.append(f"the chains hold {shifted} flops, the netlist has {scan_flops} scan flops")
        if lengths and max(lengths.values()) - min(lengths.values()) > 1:
            problems.append(f"chain lengths {min(lengths.values())} to {max(lengths.values())} differ by more than one")
        # Every scan flop of the kit has only an inverting output, so a chain
        # of n flops returns the pattern inverted when n is odd.
        wrong = [chain for chain in lengths if inverted[chain] != lengths[chain] % 2]
        if wrong:
            problems.append("polarity does not match the length on chains " + ", ".join(map(str, wrong)))

    if problems:
        print("scan_shift: FAIL, " + "; ".join(problems))
        return 1
    print(f"scan_shift: PASS, {chains} chains of {min(lengths.values())} to {max(lengths.values())} flops "
          f"shift intact and in order")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", help="top module of a netlist")
    steps = parser.add_subparsers(dest="step", required=True)
    shape = steps.add_parser("prepare", help="print the chain count and the shift length for the testbench")
    shape.add_argument("netlist")
    verdict = steps.add_parser("check", help="judge the testbench log against the netlist")
    verdict.add_argument("netlist")
    verdict.add_argument("log")
    args = parser.parse_args()
    try:
        return prepare(args) if args.step == "prepare" else check(args)
    except (OSError, netlist_reader.NetlistError) as error:
        print(f"scan_shift: FAIL, cannot read {args.netlist}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
