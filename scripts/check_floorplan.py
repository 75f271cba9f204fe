#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import collections
import glob
import os
import re
import sys

import lef_sizes

GROUPS = ("outline", "utilization", "macros", "keepouts", "pins", "layers", "chains")
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
BIG = "fakeregfile_128x64"
SMALL = "fakeregfile_32x46"
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}

# Macro groups by unit prefix and master, the count of each and the region it must lie in.
MACRO_PLAN = [
    ("u_directory.", BIG, 4, "west"),
    ("u_staging.", BIG, 6, "west"),
    ("u_return.", SMALL, 4, "west"),
    ("u_return.", BIG, 6, "east"),
    ("u_cmd_xing.", SMALL, 4, "east"),
]


def read_settings(path):
    settings = {}
    with open(path) as file:
        for line in file:
            match = re.match(r"^([A-Z0-9_]+)\s*\??=\s*(.*?)\s*$", line)
            if match and "$(" not in match.group(2):
                settings[match.group(1)] = match.group(2)
    return settings


def unescape(name):
    return name.replace("\\", "")


class Def:
    def __init__(self, path):
        with open(path) as file:
            text = file.read()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = tuple(int(value) / self.units for value in die.groups())
        self.components = {}
        for entry in self.section(text, "COMPONENTS"):
            match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
            place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", match.group(3))
            location = None
            if place:
                location = (int(place.group(1)) / self.units, int(place.group(2)) / self.units, place.group(3))
            self.components[match.group(1)] = (match.group(2), location)
        self.pins = {}
        for entry in self.section(text, "PINS"):
            name = re.match(r"-\s+(\S+)", entry).group(1)
            net = re.search(r"\+\s+NET\s+(\S+)", entry)
            use = re.search(r"\+\s+USE\s+(\w+)", entry)
            layers = re.findall(r"\+\s+LAYER\s+(\w+)", entry)
            place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            location = None
            if place:
                location = (int(place.group(1)) / self.units, int(place.group(2)) / self.units)
            self.pins[name] = {
                "net": net.group(1) if net else name,
                "use": use.group(1) if use else "SIGNAL",
                "layers": layers,
                "location": location,
            }
        self.nets = {}
        self.net_layers = {}
        for entry in self.section(text, "NETS"):
            name = re.match(r"-\s+(\S+)", entry).group(1)
            head = entry.split("+", 1)[0]
            self.nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            self.net_layers[name] = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", entry))
        self.special_layers = collections.defaultdict(set)
        for entry in self.section(text, "SPECIALNETS"):
            name = re.match(r"-\s+(\S+)", entry).group(1)
            self.special_layers[name] |= set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", entry))
        self.blockages = []
        for entry in self.section(text, "BLOCKAGES"):
            if "PLACEMENT" in entry:
                box = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
                if box:
                    self.blockages.append((tuple(int(value) / self.units for value in box.groups()), "SOFT" in entry))

    @staticmethod
    def section(text, name):
        match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.M | re.S)
        if not match:
            return []
        return [entry.strip() for entry in re.split(r";\s*\n", match.group(1)) if entry.strip().startswith("-")]


class Checker:
    def __init__(self, design, macros, settings):
        self.design = design
        self.macros = macros
        self.settings = settings
        self.failures = 0

    def report(self, group, ok, text):
        print(f"{'PASS' if ok else 'FAIL'}  {group:<12} {text}")
        if not ok:
            self.failures += 1

    def setting(self, name):
        if name not in self.settings:
            raise KeyError(f"setting {name} is missing")
        return self.settings[name]

    def number(self, name):
        return float(self.setting(name))

    def size(self, master):
        if master not in self.macros:
            raise KeyError(f"no LEF size for {master}")
        return self.macros[master]

    def box(self, name):
        master, location = self.design.components[name]
        width, height, _ = self.size(master)
        x, y, orientation = location
        if orientation in ("W", "E", "FW", "FE"):
            width, height = height, width
        return (x, y, x + width, y + height)

    def core(self):
        margin = self.number("CORE_MARGIN")
        x0, y0, x1, y1 = self.design.die
        return (x0 + margin, y0 + margin, x1 - margin, y1 - margin)

    # OUTLINE
    def outline(self):
        x0, y0, x1, y1 = self.design.die
        width, height = x1 - x0, y1 - y0
        target = self.number("CORE_ASPECT_RATIO")
        ratio = height / width
        self.report("outline", abs(ratio - target) <= 0.02 * target and width > height,
                    f"die {width:.2f} x {height:.2f} um, height over width {ratio:.3f} (target {target}, east-west long)")

        # The outline is frozen: within one database unit of the settings
        frozen = (self.number("DIE_WIDTH"), self.number("DIE_HEIGHT"))
        step = 1.0 / self.design.units
        same = (x0, y0) == (0, 0) and abs(width - frozen[0]) <= step and abs(height - frozen[1]) <= step
        self.report("outline", same,
                    f"die {width:.3f} x {height:.3f} um at ({x0:g}, {y0:g}), frozen outline "
                    f"{frozen[0]:.3f} x {frozen[1]:.3f} um")

    # UTILIZATION
    def utilization(self):
        x0, y0, x1, y1 = self.core()
        core_area = (x1 - x0) * (y1 - y0)
        used = 0.0
        unplaced = []
        for name, (master, location) in self.design.components.items():
            width, height, kind = self.size(master)
            if master.startswith(("FILLER", "DECAP")):
                continue
            if location is None:
                unplaced.append(name)
            used += width * height
        share = 100.0 * used / core_area
        least = self.number("CORE_UTILIZATION") - 1.0
        most = self.number("PLACED_UTILIZATION_MAX")
        self.report("utilization", least <= share <= most,
                    f"cells, taps and macros {used:.0f} um2 over core {core_area:.0f} um2 = {share:.1f}% "
                    f"(from {least + 1.0:.0f}% at the floorplan, at most {most:.0f}% placed)")
        self.report("utilization", not unplaced, f"{len(unplaced)} unplaced instances {unplaced[:3]}")

    # MACROS
    def macro_names(self):
        return sorted(name for name, (master, _) in self.design.components.items()
                      if self.size(master)[2] == "BLOCK")

    def regions(self):
        x0, _, x1, _ = self.core()
        scale = (x1 - x0) / self.number("PLAN_WIDTH")
        return {
            "west": (x0 + self.number("WEST_LOGIC_END") * scale - 1.0, x0 + self.number("WEST_MACROS_END") * scale + 1.0),
            "east": (x0 + self.number("CENTRE_END") * scale - 1.0, x0 + self.number("EAST_MACROS_END") * scale + 1.0),
        }

    def macros_check(self):
        names = self.macro_names()
        regions = self.regions()
        cx0, cy0, cx1, cy1 = self.core()
        placed = set()
        for prefix, master, count, region in MACRO_PLAN:
            group = [name for name in names
                     if unescape(name).startswith(prefix) and self.design.components[name][0] == master]
            placed.update(group)
            self.report("macros", len(group) == count, f"{prefix}* {master}: {len(group)} of {count}")
            low, high = regions[region]
            for name in group:
                x, y, orientation = self.design.components[name][1]
                bx0, by0, bx1, by1 = self.box(name)
                if orientation not in ("N", "FN"):
                    self.report("macros", False, f"{unescape(name)} is {orientation}, only R0 (N) or MY (FN) keep its pins on a side edge")
                if not (low <= bx0 and bx1 <= high):
                    self.report("macros", False, f"{unescape(name)} at x {bx0:.1f}..{bx1:.1f} lies outside the {region} columns {low:.1f}..{high:.1f}")
                if not (cx0 <= bx0 and bx1 <= cx1 and cy0 <= by0 and by1 <= cy1):
                    self.report("macros", False, f"{unescape(name)} lies outside the core")
        extra = sorted(set(names) - placed)
        self.report("macros", not extra, f"{len(extra)} macros outside the plan {[unescape(name) for name in extra[:3]]}")
        boxes = [(name, self.box(name)) for name in names]
        overlaps = [(a, b) for i, (a, box_a) in enumerate(boxes) for b, box_b in boxes[i + 1:]
                    if box_a[0] < box_b[2] - 1e-3 and box_b[0] < box_a[2] - 1e-3
                    and box_a[1] < box_b[3] - 1e-3 and box_b[1] < box_a[3] - 1e-3]
        self.report("macros", not overlaps, f"{len(overlaps)} overlapping macro pairs")
        wrong = [name for name in names if self.design.components[name][1][2] not in ("N", "FN")]
        self.report("macros", not wrong, f"{len(names) - len(wrong)} of {len(names)} macros in R0 or MY")

    # KEEP-OUTS
    def keepouts(self):
        halo = self.number("MACRO_HALO")
        grown = [(name, (x0 - halo, y0 - halo, x1 + halo, y1 + halo))
                 for name in self.macro_names() for x0, y0, x1, y1 in [self.box(name)]]
        intruders = []
        for name, (master, location) in self.design.components.items():
            width, height, kind = self.size(master)
            if kind == "BLOCK" or location is None:
                continue
            x, y, _ = location
            for macro, (gx0, gy0, gx1, gy1) in grown:
                if x < gx1 - 1e-3 and gx0 + 1e-3 < x + width and y < gy1 - 1e-3 and gy0 + 1e-3 < y + height:
                    intruders.append((unescape(name), unescape(macro)))
                    break
        self.report("keepouts", not intruders,
                    f"{len(intruders)} cells inside a {halo} um macro halo {intruders[:3]}")
        soft = [box for box, is_soft in self.design.blockages if is_soft]
        columns = {round(self.box(name)[0], 1) for name in self.macro_names()}
        self.report("keepouts", len(soft) >= len(columns),
                    f"{len(soft)} soft placement blockages over the channels of {len(columns)} macro columns")

    # PINS
    def edge_of(self, location):
        x0, y0, x1, y1 = self.design.die
        x, y = location
        distances = {"west": abs(x - x0), "east": abs(x1 - x), "south": abs(y - y0), "north": abs(y1 - y)}
        edge = min(distances, key=distances.get)
        return edge if distances[edge] < 0.1 else None

    def pins_check(self):
        signal = {name: pin for name, pin in self.design.pins.items() if pin["use"] not in ("POWER", "GROUND")}
        side_layers = set(self.setting("PIN_LAYERS_SIDE").split())
        top_layer = self.setting("PIN_LAYER_TOP")
        x0, y0, x1, y1 = self.design.die
        rules = [
            ("cl_", lambda name: name.startswith("cl_"), "west", side_layers),
            ("phy_", lambda name: name.startswith("phy_"), "east", side_layers),
            ("test inputs", lambda name: name.startswith("scan_in") or name in ("scan_clk", "scan_en", "test_mode"), "north", {top_layer}),
            ("scan_out", lambda name: name.startswith("scan_out"), "south", {top_layer}),
            ("core clock and reset", lambda name: name in ("core_clk", "core_rst_n"), "north", {top_layer}),
        ]
        for label, match, edge, layers in rules:
            names = [name for name in signal if match(unescape(name))]
            wrong = []
            for name in names:
                pin = signal[name]
                if pin["location"] is None or self.edge_of(pin["location"]) != edge or not set(pin["layers"]) <= layers:
                    wrong.append(f"{unescape(name)} {self.edge_of(pin['location']) if pin['location'] else 'unplaced'} {pin['layers']}")
            self.report("pins", names and not wrong,
                        f"{label}: {len(names) - len(wrong)} of {len(names)} on the {edge} edge on {sorted(layers)} {wrong[:3]}")
        middle = {"core_clk": ("x", (x0 + x1) / 2, x1 - x0), "core_rst_n": ("x", (x0 + x1) / 2, x1 - x0),
                  "phy_clk": ("y", (y0 + y1) / 2, y1 - y0), "phy_rst_n": ("y", (y0 + y1) / 2, y1 - y0)}
        for name, (axis, centre, length) in middle.items():
            pin = signal.get(name)
            if not pin or not pin["location"]:
                self.report("pins", False, f"{name} is missing or unplaced")
                continue
            offset = pin["location"][0 if axis == "x" else 1] - centre
            self.report("pins", abs(offset) <= 0.05 * length, f"{name} {offset:+.1f} um from the middle of its edge")
        buses = collections.defaultdict(list)
        for name, pin in signal.items():
            match = re.match(r"^(\w+)\\?\[(\d+)\\?\]$", name)
            if match and pin["location"]:
                buses[match.group(1)].append((int(match.group(2)), pin["location"]))
        unordered = []
        for bus, bits in buses.items():
            if bus.startswith("scan_"):
                continue
            bits.sort()
            edge = self.edge_of(bits[0][1])
            axis = 1 if edge in ("west", "east") else 0
            places = [location[axis] for _, location in bits]
            if places != sorted(places) and places != sorted(places, reverse=True):
                unordered.append(bus)
        self.report("pins", not unordered, f"{len(buses)} buses in bit order along their edge {unordered[:3]}")

    # LAYERS
    def layers(self):
        top = self.setting("MAX_ROUTING_LAYER")
        supply = self.setting("TOP_SUPPLY_LAYER")
        self.report("layers", top == "M7" and supply == "M9",
                    f"settings: signals up to {top}, supply up to {supply} (specification: M7 and M9)")
        limit = LAYER_ORDER.index(top)
        high_pins = [unescape(name) for name, pin in self.design.pins.items()
                     if pin["use"] not in ("POWER", "GROUND") and any(LAYER_ORDER.index(layer) > limit for layer in pin["layers"] if layer in LAYER_ORDER)]
        self.report("layers", not high_pins, f"{len(high_pins)} signal pins above {top} {high_pins[:3]}")
        high_wires = [unescape(name) for name, layers in self.design.net_layers.items()
                      if any(layer in LAYER_ORDER and LAYER_ORDER.index(layer) > limit for layer in layers)]
        self.report("layers", not high_wires, f"{len(high_wires)} signal nets routed above {top} {high_wires[:3]}")
        supply_pins = {layer for pin in self.design.pins.values() if pin["use"] in ("POWER", "GROUND") for layer in pin["layers"]}
        self.report("layers", {"M8", "M9"} <= supply_pins, f"supply pins on {sorted(supply_pins)} (M8 and M9 wanted)")
        above = {layer for layers in self.design.special_layers.values() for layer in layers
                 if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > LAYER_ORDER.index(supply)}
        self.report("layers", not above, f"supply wires above {supply}: {sorted(above)}")

    # SCAN CHAINS
    def chains(self):
        components = self.design.components
        # Spare flops (release 2.1) stay off the chains by name, their inputs on a tie cell.
        spares = {name for name in components if unescape(name).startswith("spare_")}
        flops = {name for name, (master, _) in components.items() if master.startswith("SDFH") and name not in spares}
        plain = [name for name, (master, _) in components.items() if re.match(r"DFFH?Q", master) and name not in spares]
        self.report("chains", not plain, f"{len(plain)} flops without a scan twin {[unescape(name) for name in plain[:3]]}")
        if not flops:
            self.report("chains", False, "no scan flops")
            return
        sinks = collections.defaultdict(list)
        drivers = {}
        for net, pins in self.design.nets.items():
            for instance, pin in pins:
                if instance == "PIN":
                    continue
                if pin in OUTPUT_PINS:
                    drivers[net] = (instance, pin)
                else:
                    sinks[net].append((instance, pin))
        output_net = {}
        for net, pins in self.design.nets.items():
            for instance, pin in pins:
                if instance != "PIN" and pin in OUTPUT_PINS:
                    output_net[instance] = net
        port_net = {unescape(name): pin["net"] for name, pin in self.design.pins.items()}

        def through(net):
            """The pins that a net reaches through buffers and inverters, each with its inversion."""
            found = []
            wave = [(net, 0)]
            seen = set()
            while wave:
                net, inverted = wave.pop()
                if net is None or net in seen:
                    continue
                seen.add(net)
                for instance, pin in sinks.get(net, []):
                    master = components[instance][0]
                    if re.match(r"(BUF|HB|INV|CKINV)", master) and instance in output_net:
                        wave.append((output_net[instance], inverted ^ bool(re.match(r"(INV|CKINV)", master))))
                    else:
                        found.append((instance, pin, inverted))
            return found, seen

        # The test enable of every scan flop must come from scan_en, not inverted.
        reached, _ = through(port_net.get("scan_en"))
        enabled = {instance for instance, pin, inverted in reached if pin == "SE" and not inverted}
        loose = [unescape(name) for name in flops if name not in enabled]
        self.report("chains", not loose, f"{len(loose)} scan flops whose SE is not driven by scan_en {loose[:3]}")

        count = int(self.setting("SCAN_CHAINS"))
        on_chain = set()
        lengths = []
        for chain in range(count):
            net = port_net.get(f"scan_in[{chain}]")
            length = 0
            latches = 0
            last = None
            reaches = False
            while True:
                reached, nets = through(net)
                if port_net.get(f"scan_out[{chain}]") in nets:
                    reaches = True
                following = [(instance, pin) for instance, pin, _ in reached
                             if (pin == "SI" and components[instance][0].startswith("SDFH"))
                             or (pin == "D" and components[instance][0].startswith("DLL"))]
                if not following or reaches:
                    break
                instance, pin = following[0]
                if instance in on_chain:
                    break
                on_chain.add(instance)
                if components[instance][0].startswith("SDFH"):
                    length += 1
                    last = instance
                else:
                    latches += 1
                net = output_net.get(instance)
            ends_on_meta = last is not None and re.search(r"\.meta\\?(\[|\$|$)", last) is not None
            self.report("chains", reaches and length > 0 and not ends_on_meta,
                        f"chain {chain}: {length} flops, {latches} lockup latches, "
                        f"{'reaches' if reaches else 'does not reach'} scan_out[{chain}]"
                        f"{', ends on a synchronizer first stage' if ends_on_meta else ''}")
            lengths.append(length)
        missing = sorted(flops - on_chain)
        self.report("chains", not missing, f"{len(flops) - len(missing)} of {len(flops)} scan flops on a chain "
                    f"{[unescape(name) for name in missing[:3]]}")
        self.report("chains", max(lengths) - min(lengths) <= 1,
                    f"chain lengths {min(lengths)} to {max(lengths)}, balanced within one flop")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", default="flow/settings.mk")
    parser.add_argument("--lef", nargs="*", help="LEF files; by default the kit's ASAP7 LEFs")
    parser.add_argument("--only", default=",".join(GROUPS), help="groups to run: " + ",".join(GROUPS))
    args = parser.parse_args()

    lefs = args.lef
    if not lefs:
        flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
        lefs = sorted(glob.glob(os.path.join(flow_home, "platforms/asap7/lef/*.lef")))
    checker = Checker(Def(args.def_file), lef_sizes.read_macros(lefs), read_settings(args.settings))
    steps = {"outline": checker.outline, "utilization": checker.utilization, "macros": checker.macros_check,
             "keepouts": checker.keepouts, "pins": checker.pins_check, "layers": checker.layers,
             "chains": checker.chains}
    for group in args.only.split(","):
        try:
            steps[group]()
        except (KeyError, TypeError, ValueError, AttributeError, IndexError) as error:
            checker.report(group, False, f"could not run: {error!r}")
    print(f"{'FAILED' if checker.failures else 'PASSED'}: {checker.failures} failing items in {args.def_file}")
    sys.exit(1 if checker.failures else 0)


if __name__ == "__main__":
    main()
