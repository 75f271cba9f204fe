#!/usr/bin/env python3
"""Share of core_clk flops behind a regional clock gate, traced through the clock network."""

import argparse
import collections
import re
import sys

import netlist_reader

REGIONAL_GATES = [
    "u_cg_bank_group0", "u_cg_bank_group1", "u_cg_bank_group2", "u_cg_bank_group3",
    "u_cg_stage_west", "u_cg_stage_east", "u_cg_return_west", "u_cg_return_east",
]
TRUNK = "trunk"

FLOP = re.compile(r"^(DFF|SDF|ASYNC)")
LATCH = re.compile(r"^(DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|INV|HB|CKBUF|CKINV)")
CLOCK_MUX = re.compile(r"(^|[./])u_\w*clock_mux[./]")
REGIONAL_GATE = re.compile(r"^(u_cg_\w+?)[./]")


def trace(design, library, root_net):
    """Walk the clock network from root_net and sort its sinks by regional gate."""
    loads = design.loads(library)
    sinks = collections.defaultdict(collections.Counter)
    others = []
    gates = set()
    seen = set()
    wave = [(root_net, TRUNK)]
    while wave:
        following = []
        for net, region in wave:
            if net in seen:
                continue
            seen.add(net)
            for cell, pin in loads.get(net, []):
                master = design.cells[cell]
                if CLOCK_GATE.match(master) and pin == "CLK":
                    gate = REGIONAL_GATE.match(cell)
                    next_region = gate.group(1) if gate and region == TRUNK else region
                    following.append((design.pins[cell].get("GCLK"), next_region))
                    sinks[region]["clock gates"] += 1
                    gates.add(next_region)
                elif BUFFER.match(master) or CLOCK_MUX.search(cell):
                    for out_pin, out_net in design.pins[cell].items():
                        if library.is_output(master, out_pin):
                            following.append((out_net, region))
                    sinks[region]["buffers"] += 1
                elif FLOP.match(master) and pin == "CLK":
                    sinks[region]["flops"] += 1
                elif LATCH.match(master) and pin == "CLK":
                    sinks[region]["latches"] += 1
                elif library.is_block(master):
                    sinks[region]["macro clock pins"] += 1
                else:
                    others.append(f"{cell}/{pin} ({master})")
        wave = [(net, region) for net, region in following if net is not None]
    return sinks, gates, others


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="gate-level Verilog netlist or DEF")
    parser.add_argument("--lef", nargs="*", default=[], help="cell and macro LEF, for pin directions")
    parser.add_argument("--top", help="top module of a netlist")
    parser.add_argument("--clock", default="core_clk", help="clock root port")
    parser.add_argument("--limit-pct", type=float, default=85.0)
    args = parser.parse_args()

    try:
        library = netlist_reader.Library(args.lef)
        if args.design.endswith((".def", ".def.gz")):
            design = netlist_reader.read_def(args.design)
        else:
            design = netlist_reader.read_verilog([args.design], args.top)
        root_net = design.port_net(args.clock)
    except (OSError, netlist_reader.NetlistError) as error:
        print(f"gated_share: FAIL, cannot read {args.design}: {error}")
        return 1

    sinks, gates, others = trace(design, library, root_net)
    flops = sum(counts["flops"] for counts in sinks.values())
    if flops == 0:
        print(f"gated_share: FAIL, no flop is reached from {args.clock}")
        return 1

    # REPORT
    print(f"{'region':<20} {'flops':>7} {'share':>8} {'latches':>8} {'macro pins':>11} {'buffers':>8}")
    rows = [TRUNK] + REGIONAL_GATES + sorted(set(sinks) - set(REGIONAL_GATES) - {TRUNK})
    for region in rows:
        counts = sinks.get(region, collections.Counter())
        share = 100.0 * counts["flops"] / flops
        missing = "" if region == TRUNK or region in gates else "  (gate not found)"
        print(f"{region:<20} {counts['flops']:>7} {share:>7.2f}% {counts['latches']:>8} "
              f"{counts['macro clock pins']:>11} {counts['buffers']:>8}{missing}")
    for load in others[:10]:
        print(f"note: {args.clock} also reaches {load}")
    if len(others) > 10:
        print(f"note: and {len(others) - 10} more loads that are neither clock cells nor sinks")

    gated = flops - sinks[TRUNK]["flops"]
    share = 100.0 * gated / flops
    verdict = "PASS" if share >= args.limit_pct else "FAIL"
    print(f"gated_share: {verdict}, {gated} of {flops} {args.clock} flops behind a regional gate, "
          f"{share:.2f}% (limit {args.limit_pct:g}%)")
    print(f"FIGURE gated_share_pct {share:.2f}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
