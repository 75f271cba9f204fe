#!/usr/bin/env python3
"""Spare-cell capacity of a placed DEF: spare logic gates and spare flops within reach of every design cell."""

import argparse
import bisect
import collections
import re
import sys

import lef_sizes

ROLES = ("nand2_0", "nand2_1", "nor2_0", "nor2_1", "inv_0", "inv_1", "aoi22", "oai22", "xor2", "buf",
         "flop", "flop_reset", "tie")
SPARE_NAME = re.compile(r"(spare_\d{3,})_(" + "|".join(sorted(ROLES, key=len, reverse=True)) + r")\Z")

FLOP_MASTERS = ("DFF", "SDF", "ASYNC_DFF")
TIE_MASTERS = ("TIEHI", "TIELO")
PHYSICAL_MASTERS = ("TAPCELL", "FILLER", "DECAP")
MACRO_MASTERS = ("fakeregfile_",)
ROLE_MASTERS = {
    "nand2": ("NAND2",), "nor2": ("NOR2",), "inv": ("INV",), "aoi22": ("AOI22",), "oai22": ("OAI22",),
    "xor2": ("XOR2",), "buf": ("BUF",), "flop": FLOP_MASTERS, "flop_reset": ("DFFASR", "ASYNC_DFF"),
    "tie": TIE_MASTERS,
}

STATEMENT = re.compile(r"-\s+(\S+)\s+(\S+)((?:\s+\+\s*[A-Z]+[^+;]*)*)\s*;\Z", re.S)
OPTION = re.compile(r"\+\s*([A-Z]+)([^+;]*)")
LOCATION = re.compile(r"\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(N|S|E|W|FN|FS|FE|FW)\s*\Z")
IGNORED_OPTIONS = {"SOURCE", "WEIGHT", "HALO", "ROUTEHALO", "REGION", "EEQMASTER", "GENERATE", "PROPERTY", "MASKSHIFT"}
ROW = re.compile(r"ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\w+(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?)?")
SITE = re.compile(r"^SITE\s+(\S+)(.*?)^END\s+\1\b", re.M | re.S)
SIZE = re.compile(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", re.M)


class DefError(Exception):
    pass


class Cell:
    __slots__ = ("name", "master", "x2", "y2", "box")

    def __init__(self, name, master, x2, y2, box):
        self.name = name
        self.master = master
        self.x2 = x2  # centre in half database units
        self.y2 = y2
        self.box = box


def unescape(name):
    return name.replace("\\", "")


def read_sites(paths):
    sites = {}
    for path in paths:
        with open(path) as lef:
            for name, body in SITE.findall(lef.read()):
                size = SIZE.search(body)
                if size:
                    sites[name] = (float(size.group(1)), float(size.group(2)))
    return sites


def read_def(path, macros, sites):
    """Return (units, core box, cells, errors); cells are placed components with known masters."""
    units = None
    rows = []
    declared = None
    with open(path) as design:
        number = 0
        for line in design:
            number += 1
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("ROW "):
                match = ROW.match(line)
                if not match:
                    raise DefError(f"line {number}: unparsed row: {line.strip()}")
                rows.append(match.groups())
            elif line.startswith("COMPONENTS"):
                declared = int(line.split()[1])
                break
        if units is None:
            raise DefError("no UNITS DISTANCE MICRONS line")
        if not rows:
            raise DefError("no ROW lines, so the core is unknown")
        if declared is None:
            raise DefError("no COMPONENTS section")

        statements = []
        buffer = []
        start = None
        ended = False
        for line in design:
            number += 1
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            if text.startswith("END COMPONENTS"):
                ended = True
                break
            if not buffer:
                start = number
            buffer.append(text)
            if text.endswith(";"):
                statements.append((start, " ".join(buffer)))
                buffer = []
        if not ended or buffer:
            raise DefError("the COMPONENTS section does not end")

    # CORE FROM THE ROWS
    left = bottom = right = top = None
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        if site not in sites:
            raise DefError(f"row site {site} is in no LEF")
        width = round(sites[site][0] * units)
        height = round(sites[site][1] * units)
        count_x = int(count_x or 1)
        count_y = int(count_y or 1)
        step_x = int(step_x or width)
        step_y = int(step_y or height)
        x0, y0 = int(x), int(y)
        x1 = x0 + (count_x - 1) * step_x + width
        y1 = y0 + (count_y - 1) * step_y + height
        left = x0 if left is None else min(left, x0)
        bottom = y0 if bottom is None else min(bottom, y0)
        right = x1 if right is None else max(right, x1)
        top = y1 if top is None else max(top, y1)

    # COMPONENTS
    errors = []
    cells = []
    if len(statements) != declared:
        errors.append(f"COMPONENTS declares {declared} components, the section holds {len(statements)}")
    for number, statement in statements:
        match = STATEMENT.match(statement)
        if not match:
            errors.append(f"line {number}: unparsed component: {statement[:120]}")
            continue
        name, master, options = match.groups()
        location = None
        status = None
        for keyword, value in OPTION.findall(options):
            if keyword in ("PLACED", "FIXED"):
                place = LOCATION.match(value)
                if not place:
                    errors.append(f"line {number}: unparsed location of {name}: {value.strip()}")
                    break
                location = place.groups()
                status = keyword
            elif keyword in ("UNPLACED", "COVER"):
                status = keyword
            elif keyword not in IGNORED_OPTIONS:
                errors.append(f"line {number}: unparsed option + {keyword} of {name}")
                break
        else:
            if master not in macros:
                errors.append(f"line {number}: {name} has master {master}, which is in no LEF")
            elif status not in ("PLACED", "FIXED") or location is None:
                errors.append(f"line {number}: {name} is {status or 'without a placement status'}")
            else:
                width, height = macros[master]
                x, y, orientation = int(location[0]), int(location[1]), location[2]
                width = round(width * units)
                height = round(height * units)
                if orientation in ("E", "W", "FE", "FW"):
                    width, height = height, width
                cells.append(Cell(name, master, 2 * x + width, 2 * y + height, (x, y, x + width, y + height)))
    return units, (left, bottom, right, top), cells, errors


def spare_kind(master):
    if master.startswith(FLOP_MASTERS):
        return "flop"
    if master.startswith(TIE_MASTERS):
        return "tie"
    return "gate"


class Reach:
    """Points within a Manhattan radius, counted as a square in the coordinates x + y and x - y."""

    def __init__(self, points, radius, bucket):
        self.radius = radius
        self.bucket = bucket
        slabs = collections.defaultdict(list)
        for x, y in points:
            slabs[(x + y) // bucket].append((x - y, x + y))
        self.slabs = {}
        for key, entries in slabs.items():
            entries.sort()
            self.slabs[key] = ([v for v, _ in entries], [u for _, u in entries])

    def count(self, x, y):
        u, v = x + y, x - y
        low_u, high_u = u - self.radius, u + self.radius
        low_v, high_v = v - self.radius, v + self.radius
        total = 0
        for key in range(low_u // self.bucket, high_u // self.bucket + 1):
            slab = self.slabs.get(key)
            if slab is None:
                continue
            vs, us = slab
            first = bisect.bisect_left(vs, low_v)
            last = bisect.bisect_right(vs, high_v)
            if key * self.bucket >= low_u and (key + 1) * self.bucket - 1 <= high_u:
                total += last - first
            else:
                total += sum(1 for index in range(first, last) if low_u <= us[index] <= high_u)
        return total


def unit_of(name):
    head = re.match(r"(?:\\.|[^./\\])*", name).group(0)
    head = unescape(head)
    if head.startswith("u_") and len(head) < len(unescape(name)):
        return head
    return "top"


def short_master(master):
    return master.replace("_ASAP7_75t", "")


def write_clusters(path, def_path, clusters, units):
    lines = [
        f".. Generated by scripts/spare_capacity.py from {def_path}. Do not edit.",
        "",
        f".. list-table:: Spare clusters of {def_path}",
        "   :header-rows: 1",
        "   :widths: 14 10 10 66",
        "",
        "   * - Cluster",
        "     - x (um)",
        "     - y (um)",
        "     - Cells",
    ]
    for name in sorted(clusters, key=lambda key: int(key.split("_")[1])):
        members = clusters[name]
        left = min(cell.box[0] for cell in members.values())
        bottom = min(cell.box[1] for cell in members.values())
        right = max(cell.box[2] for cell in members.values())
        top = max(cell.box[3] for cell in members.values())
        masters = collections.Counter()
        for role in ROLES:
            if role in members:
                masters[short_master(members[role].master)] += 1
        listing = ", ".join(f"{count} {master}" if count > 1 else master for master, count in masters.items())
        lines += [
            f"   * - {name}",
            f"     - {(left + right) / 2 / units:.3f}",
            f"     - {(bottom + top) / 2 / units:.3f}",
            f"     - {listing}",
        ]
    with open(path, "w") as table:
        table.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--gates", type=int, default=60, help="spare logic gates needed within reach")
    parser.add_argument("--flops", type=int, default=4, help="spare flops needed within reach")
    parser.add_argument("--radius", type=float, default=25.0, help="reach, Manhattan distance between centres in um")
    parser.add_argument("--window", type=float, default=25.0, help="window size of the table in um")
    parser.add_argument("--clusters-rst", help="also write the cluster list as a reStructuredText table")
    args = parser.parse_args()

    try:
        macros = lef_sizes.read_sizes(args.lef)
        sites = read_sites(args.lef)
        units, core, cells, errors = read_def(args.def_file, macros, sites)
    except (OSError, ValueError, DefError) as error:
        print(f"spare_capacity: FAIL, cannot read {args.def_file}: {error}")
        return 1
    if errors:
        for error in errors[:20]:
            print(f"error: {error}")
        if len(errors) > 20:
            print(f"error: and {len(errors) - 20} more")
        print(f"spare_capacity: FAIL, {len(errors)} errors in the components of {args.def_file}, so nothing is measured")
        return 1

    # SPARES AND DESIGN CELLS
    design = []
    spares = {"gate": [], "flop": [], "tie": []}
    clusters = collections.defaultdict(dict)
    problems = []
    for cell in cells:
        if cell.name.startswith("spare_"):
            kind = spare_kind(cell.master)
            spares[kind].append(cell)
            match = SPARE_NAME.match(cell.name)
            if not match:
                problems.append(f"spare {cell.name} is not named spare_NNN_<role>")
                continue
            cluster, role = match.groups()
            clusters[cluster][role] = cell
            family = "flop_reset" if role == "flop_reset" else role.split("_")[0]
            if not cell.master.startswith(ROLE_MASTERS[family]):
                problems.append(f"spare {cell.name} is a {cell.master}, which does not fit its role")
        elif cell.master.startswith(MACRO_MASTERS) or cell.master.startswith(PHYSICAL_MASTERS):
            continue
        else:
            design.append(cell)
    for cluster in sorted(clusters):
        missing = [role for role in ROLES if role not in clusters[cluster]]
        if missing:
            problems.append(f"cluster {cluster} lacks {', '.join(missing)}")

    # REACH OF EVERY DESIGN CELL
    radius = round(2 * args.radius * units)
    bucket = max(radius // 8, 1)
    gate_reach = Reach([(cell.x2, cell.y2) for cell in spares["gate"]], radius, bucket)
    flop_reach = Reach([(cell.x2, cell.y2) for cell in spares["flop"]], radius, bucket)
    reach = {}
    for cell in design:
        reach[cell.name] = (gate_reach.count(cell.x2, cell.y2), flop_reach.count(cell.x2, cell.y2))

    def short(counts):
        return counts[0] < args.gates or counts[1] < args.flops

    def margin(cell):
        gates, flops = reach[cell.name]
        return (min(gates / args.gates, flops / args.flops), gates, flops, cell.name)

    print(f"Spare capacity of {args.def_file}")
    print(f"rule: at least {args.gates} spare logic gates and {args.flops} spare flops with centres within "
          f"{args.radius:g} um (Manhattan) of every design cell's centre")
    left, bottom, right, top = core
    print(f"core ({left / units:.3f}, {bottom / units:.3f}) to ({right / units:.3f}, {top / units:.3f}) um, "
          f"windows of {args.window:g} um from its lower left corner")

    # WINDOWS
    window = round(2 * args.window * units)
    columns = max(1, -(-2 * (right - left) // window))
    rows = max(1, -(-2 * (top - bottom) // window))

    def window_of(cell):
        column = min(max((cell.x2 - 2 * left) // window, 0), columns - 1)
        row = min(max((cell.y2 - 2 * bottom) // window, 0), rows - 1)
        return column, row

    by_window = collections.defaultdict(lambda: {"cells": [], "gate": 0, "flop": 0})
    for cell in design:
        by_window[window_of(cell)]["cells"].append(cell)
    for kind in ("gate", "flop"):
        for cell in spares[kind]:
            by_window[window_of(cell)][kind] += 1

    print()
    print("WINDOWS")
    print(f"{'window (um from the core corner)':<34} {'cells':>6} {'gates':>6} {'flops':>6} "
          f"{'least gates':>12} {'least flops':>12}  miss")
    for row in range(rows):
        for column in range(columns):
            entry = by_window[(column, row)]
            x0 = column * args.window
            y0 = row * args.window
            x1 = min(x0 + args.window, round((right - left) / units, 3))
            y1 = min(y0 + args.window, round((top - bottom) / units, 3))
            label = f"x {x0:g}-{x1:g} y {y0:g}-{y1:g}"
            if entry["cells"]:
                least_gates = str(min(reach[cell.name][0] for cell in entry["cells"]))
                least_flops = str(min(reach[cell.name][1] for cell in entry["cells"]))
                misses = sum(1 for cell in entry["cells"] if short(reach[cell.name]))
                mark = f"MISS {misses}" if misses else ""
            else:
                least_gates = least_flops = "-"
                mark = ""
            print(f"{label:<34} {len(entry['cells']):>6} {entry['gate']:>6} {entry['flop']:>6} "
                  f"{least_gates:>12} {least_flops:>12}  {mark}".rstrip())

    # UNITS
    by_unit = collections.defaultdict(list)
    for cell in design:
        by_unit[unit_of(cell.name)].append(cell)
    print()
    print("UNITS")
    print(f"{'unit':<20} {'cells':>6} {'least gates':>12} {'least flops':>12}  {'short':>5}  worst cell")
    for unit in sorted(by_unit, key=lambda name: (name == "top", name)):
        members = by_unit[unit]
        worst = min(members, key=margin)
        misses = sum(1 for cell in members if short(reach[cell.name]))
        print(f"{unit:<20} {len(members):>6} {min(reach[cell.name][0] for cell in members):>12} "
              f"{min(reach[cell.name][1] for cell in members):>12}  {misses:>5}  {unescape(worst.name)}")

    # TOTALS
    spare_count = sum(len(group) for group in spares.values())
    area = sum((cell.box[2] - cell.box[0]) * (cell.box[3] - cell.box[1]) for group in spares.values() for cell in group)
    core_area = (right - left) * (top - bottom)
    failing = [cell for cell in design if short(reach[cell.name])]
    print()
    print("TOTALS")
    print(f"{'spare clusters':<24} {len(clusters):>7}")
    print(f"{'spare logic gates':<24} {len(spares['gate']):>7}")
    print(f"{'spare flops':<24} {len(spares['flop']):>7}")
    print(f"{'spare tie cells':<24} {len(spares['tie']):>7}")
    print(f"{'design cells':<24} {len(design):>7}")
    if design or spare_count:
        print(f"{'spare share of cells':<24} {100.0 * spare_count / (spare_count + len(design)):>6.2f}%")
    print(f"{'spare area':<24} {area / units / units:>7.1f} um2, {100.0 * area / core_area:.2f}% of the core")
    print(f"{'cells short of the rule':<24} {len(failing):>7}")
    print(f"FIGURE spare_short_cells {len(failing)}")

    # VERDICT
    for problem in problems[:20]:
        print(f"error: {problem}")
    if len(problems) > 20:
        print(f"error: and {len(problems) - 20} more")
    reasons = []
    if not design:
        reasons.append(f"no design cells in {args.def_file}")
    if spare_count == 0:
        reasons.append("no spare cells in the layout")
    if problems:
        reasons.append(f"{len(problems)} spare naming or cluster errors (first: {problems[0]})")
    if failing:
        worst = min(failing, key=margin)
        gates, flops = reach[worst.name]
        reasons.append(f"{len(failing)} cells short of {args.gates} spare gates or {args.flops} spare flops within "
                       f"{args.radius:g} um (worst {unescape(worst.name)}: {gates} gates, {flops} flops)")

    if args.clusters_rst:
        write_clusters(args.clusters_rst, args.def_file, clusters, units)
        print(f"wrote {args.clusters_rst} with {len(clusters)} clusters")

    if reasons:
        print(f"spare_capacity: FAIL, {', '.join(reasons)}")
        return 1
    print(f"spare_capacity: PASS, {len(design)} cells reach at least {args.gates} spare gates and {args.flops} spare flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
