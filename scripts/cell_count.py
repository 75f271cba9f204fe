#!/usr/bin/env python3
"""Count the cells of a flat netlist by top-level instance prefix."""

import argparse
import collections
import re
import sys

import lef_sizes

CELL = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rdata_out"}


def named_unit(instance):
    name = instance.lstrip("\\")
    head = name.split(".", 1)[0]
    if "." in name and head.startswith("u_"):
        return head
    if name.startswith("_") or name.startswith("scan_lockup"):
        return None
    return "top"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files, for areas")
    args = parser.parse_args()

    sizes = lef_sizes.read_sizes(args.lef)
    with open(args.netlist) as netlist:
        text = netlist.read()

    cells = {}
    driver = {}
    inputs = {}
    for master, instance, body in CELL.findall(text):
        if master in KEYWORDS:
            continue
        cells[instance] = master
        inputs[instance] = []
        for pin, net in PIN.findall(body):
            net = net.strip()
            base = re.sub(r"\[\d+\]$", "", pin)
            if pin in OUTPUT_PINS or base in OUTPUT_PINS:
                driver[net] = instance
            else:
                inputs[instance].append(net)

    # Registers and macros keep their source names. Logic that synthesis named afresh
    # joins the unit of the nearest named cell that it feeds.
    unit = {instance: named_unit(instance) for instance in cells}
    wave = [instance for instance in cells if unit[instance]]
    while wave:
        following = []
        for instance in wave:
            for net in inputs[instance]:
                source = driver.get(net)
                if source and unit[source] is None:
                    unit[source] = unit[instance]
                    following.append(source)
        wave = following

    count = collections.Counter()
    flops = collections.Counter()
    area = collections.Counter()
    missing = set()
    for instance, master in cells.items():
        owner = unit[instance] or "top"
        count[owner] += 1
        if master.startswith(("DFF", "SDF")):
            flops[owner] += 1
        if master in sizes:
            width, height = sizes[master]
            area[owner] += width * height
        else:
            missing.add(master)
    if missing:
        sys.exit(f"cell_count: no LEF size for {', '.join(sorted(missing))}")

    total = sum(count.values())
    print(f"{'unit':<18}{'cells':>8}{'flops':>8}{'area um2':>11}{'share':>8}")
    for owner in sorted(count, key=lambda name: (name == "top", name)):
        print(f"{owner:<18}{count[owner]:>8}{flops[owner]:>8}{area[owner]:>11.0f}"
              f"{100.0 * count[owner] / total:>7.1f}%")
    print(f"{'total':<18}{total:>8}{sum(flops.values()):>8}{sum(area.values()):>11.0f}{100.0:>7.1f}%")


if __name__ == "__main__":
    main()
