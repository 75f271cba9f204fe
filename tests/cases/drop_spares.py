#!/usr/bin/env python3
"""Copy a DEF without the spare clusters whose centres lie in a box, for the spare-capacity bad input."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import lef_sizes  # noqa: E402

COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", re.S)
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)\s*")
CLUSTER = re.compile(r"spare_\d{3,}(?=_)")


def spares_in_box(components, box):
    """Names of the spares of every cluster whose centre lies in the box, a cluster being spare_NNN."""
    x0, y0, x1, y1 = box
    groups = {}
    for _, name, centre in components:
        if centre is not None:
            cluster = CLUSTER.match(name)
            groups.setdefault(cluster.group(0) if cluster else name, []).append((name, centre))
    names = set()
    for members in groups.values():
        x = sum(centre[0] for _, centre in members) / len(members)
        y = sum(centre[1] for _, centre in members) / len(members)
        if x0 <= x <= x1 and y0 <= y <= y1:
            names.update(name for name, _ in members)
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--box", type=float, nargs=4, required=True, metavar=("X0", "Y0", "X1", "Y1"),
                        help="box in um, in the DEF's coordinates")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEF files, for the cell sizes")
    args = parser.parse_args()

    sizes = lef_sizes.read_sizes(args.lef)
    x0, y0, x1, y1 = args.box
    units = None
    dropped = set()
    with open(args.source) as source, open(args.target, "w") as target:
        section = None
        statement = []
        components = []
        for line in source:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            if section == "COMPONENTS":
                if text.startswith("END COMPONENTS"):
                    dropped = spares_in_box(components, args.box)
                    kept = [entry for entry, name, _ in components if name not in dropped]
                    target.write(f"COMPONENTS {len(kept)} ;\n")
                    target.writelines(kept)
                    target.write(line)
                    section = None
                    continue
                statement.append(line)
                if not text.endswith(";"):
                    continue
                entry = "".join(statement)
                statement = []
                match = COMPONENT.match(entry.strip())
                centre = None
                if match and match.group(1).startswith("spare_"):
                    name, master, x, y, orientation = match.groups()
                    if master not in sizes:
                        print(f"drop_spares: {name} has master {master}, which is in no LEF")
                        return 1
                    width, height = sizes[master]
                    if orientation in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    centre = (int(x) / units + width / 2, int(y) / units + height / 2)
                components.append((entry, match.group(1) if match else None, centre))
                continue
            if text.startswith("COMPONENTS "):
                if units is None:
                    print("drop_spares: no UNITS line before COMPONENTS")
                    return 1
                section = "COMPONENTS"
                continue
            if text.startswith(("NETS ", "SPECIALNETS ")):
                section = "NETS"
            elif text.startswith(("END NETS", "END SPECIALNETS")):
                section = None
            if section == "NETS" and dropped and "spare_" in line:
                line = CONNECTION.sub(lambda pin: "" if pin.group(1) in dropped else pin.group(0), line)
            target.write(line)

    if not dropped:
        print(f"drop_spares: no spare cluster of {args.source} has its centre in the box {x0:g} {y0:g} {x1:g} {y1:g}")
        return 1
    print(f"drop_spares: removed {len(dropped)} spare cells of the clusters in the box {x0:g} {y0:g} {x1:g} {y1:g}, "
          f"wrote {args.target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
