#!/usr/bin/env python3
"""Agreement of the hand-off views: netlist ports, LEF abstract, Liberty models, die area,
and the scan shift models."""

import argparse
import fnmatch
import re
import sys

SIGNAL_LAYERS = [f"M{index}" for index in range(1, 8)]
SUPPLY_LAYERS = ["M8", "M9"]
SUPPLY_USES = {"power", "ground"}

# Inputs that a functional-mode model leaves without arcs. Each stands here with the
# reason, and is only excused while a model really has no arc on it.
UNTIMED_INPUTS = {
    "scan_clk": "no clock of the functional mode, and stopped at the clock muxes while test_mode is 0",
    "test_mode": "held at 0 by case analysis in the functional mode",
    "scan_en": "held at 0 by case analysis in the functional mode",
}

CONSTRAINT_TYPES = re.compile(r"^(setup|hold|recovery|removal)_(rising|falling)$")
CLOCKED_OUTPUT_TYPES = {"rising_edge", "falling_edge"}

# The shift models time the scan ports alone, against scan_clk.
SCAN_CLOCK = "scan_clk"
SCAN_ENABLE = "scan_en"
SCAN_INPUTS = "scan_in*"
SCAN_OUTPUTS = "scan_out*"


class ViewError(Exception):
    pass


def counted(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def shorten(names, count=5):
    names = sorted(names)
    more = f" and {len(names) - count} more" if len(names) > count else ""
    return ", ".join(names[:count]) + more


# NETLIST
def read_netlist_ports(path, top):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    match = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise ViewError(f"{path}: no module {top}")
    body = match.group(1)
    header = re.match(r"\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;", body, re.S)
    if not header:
        raise ViewError(f"{path}: cannot read the port list of {top}")
    listed = [name.strip() for name in header.group(1).split(",") if name.strip()]

    ports = {}
    declared = set()
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]\s*)?(.+)$", re.S)
    for statement in body[header.end():].split(";"):
        found = declaration.match(statement)
        if not found:
            continue
        direction, left, right, names = found.groups()
        for name in (name.strip() for name in names.split(",")):
            declared.add(name)
            if left is None:
                ports[name] = direction
                continue
            low, high = sorted((int(left), int(right)))
            for index in range(low, high + 1):
                ports[f"{name}[{index}]"] = direction
    undeclared = [name for name in listed if name not in declared]
    if undeclared:
        raise ViewError(f"{path}: ports without a direction: {shorten(undeclared)}")
    if not ports:
        raise ViewError(f"{path}: module {top} has no ports")
    return ports


# LEF
def read_lef(path):
    macros = {}
    macro = pin = None
    section = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword == "MACRO":
                macro = {"name": words[1], "size": None, "pins": {}, "obstructions": set()}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif keyword == "SIZE" and pin is None:
                try:
                    macro["size"] = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    raise ViewError(f"{path}:{number}: cannot read SIZE") from None
            elif keyword == "PIN":
                pin = {"direction": None, "use": "signal", "layers": set()}
                macro["pins"][words[1]] = pin
            elif keyword == "OBS":
                section = "obs"
            elif keyword == "PORT":
                section = "port"
            elif keyword == "DIRECTION" and pin is not None:
                pin["direction"] = words[1].lower()
            elif keyword == "USE" and pin is not None:
                pin["use"] = words[1].lower()
            elif keyword == "LAYER":
                if section == "obs":
                    macro["obstructions"].add(words[1])
                elif section == "port" and pin is not None:
                    pin["layers"].add(words[1])
            elif keyword == "END":
                if len(words) > 1 and words[1] in macro["pins"]:
                    pin = None
                elif len(words) > 1 and words[1] == macro["name"]:
                    macro = None
                section = None
    if not macros:
        raise ViewError(f"{path}: no MACRO")
    return macros


# DEF
def read_die_area(path):
    units = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words and words[0] == "DIEAREA":
                points = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
                if units is None or len(points) < 4:
                    break
                xs, ys = points[0::2], points[1::2]
                return (max(xs) - min(xs)) / units, (max(ys) - min(ys)) / units
            elif words and words[0] in ("COMPONENTS", "PINS", "NETS"):
                break
    raise ViewError(f"{path}: no UNITS and DIEAREA ahead of the components")


# LIBERTY
TOKEN = re.compile(r'\s+|\\\r?\n|/\*.*?\*/|"((?:[^"\\]|\\.)*)"|([{}();:,])|([^\s{}();:,"\\]+)', re.S)


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(text, path):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise ViewError(f"{path}:{line}: unreadable text")
        position = match.end()
        quoted, symbol, word = match.groups()
        if quoted is not None:
            tokens.append(("string", quoted))
        elif symbol is not None:
            tokens.append((symbol, symbol))
        elif word is not None:
            tokens.append(("word", word))
    return tokens


def parse_liberty(path):
    with open(path) as handle:
        tokens = liberty_tokens(handle.read(), path)
    position = 0

    def expect(kind):
        nonlocal position
        if position >= len(tokens) or tokens[position][0] != kind:
            found = tokens[position][1] if position < len(tokens) else "the end"
            raise ViewError(f"{path}: expected '{kind}', found '{found}'")
        position += 1
        return tokens[position - 1][1]

    def statements(group):
        nonlocal position
        while position < len(tokens) and tokens[position][0] != "}":
            name = expect("word")
            following = tokens[position][0] if position < len(tokens) else None
            if following == ":":
                position += 1
                value = []
                while position < len(tokens) and tokens[position][0] not in (";", "}"):
                    value.append(tokens[position][1])
                    position += 1
                if position < len(tokens) and tokens[position][0] == ";":
                    position += 1
                group.attributes[name] = " ".join(value)
            elif following == "(":
                position += 1
                values = []
                while position < len(tokens) and tokens[position][0] != ")":
                    if tokens[position][0] != ",":
                        values.append(tokens[position][1])
                    position += 1
                expect(")")
                if position < len(tokens) and tokens[position][0] == "{":
                    position += 1
                    child = Group(name, values)
                    statements(child)
                    expect("}")
                    group.groups.append(child)
                else:
                    if position < len(tokens) and tokens[position][0] == ";":
                        position += 1
                    group.complex.setdefault(name, []).append(values)
            else:
                raise ViewError(f"{path}: attribute {name} has no value")

    root = Group("file", [])
    statements(root)
    if position != len(tokens):
        raise ViewError(f"{path}: unbalanced braces")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise ViewError(f"{path}: expected one library group, found {len(libraries)}")
    return libraries[0]


def numbers(text):
    return [float(value) for value in re.split(r"[\s,]+", text.strip()) if value]


def first_value(group):
    """The first entry of a table: smallest clock slew and smallest load."""
    return numbers(group.complex["values"][0][0])[0]


class Model:
    """One Liberty cell: its pins, their directions and timing groups."""

    def __init__(self, path, top):
        library = parse_liberty(path)
        self.library = library.names[0] if library.names else "?"
        cells = [cell for cell in library.children("cell") if cell.names and cell.names[0] == top]
        if len(cells) != 1:
            raise ViewError(f"{path}: no cell {top}")
        cell = cells[0]
        bus_types = {group.names[0]: group for group in library.children("type") if group.names}
        self.voltage = library.attributes.get("nom_voltage", "?")
        self.temperature = library.attributes.get("nom_temperature", "?")
        self.pins = {}
        self.clocks = set()
        self.arcs = {}
        for pin in cell.children("pin"):
            self._add_pin(pin, None)
        for bus in cell.children("bus"):
            direction = bus.attributes.get("direction")
            members = bus.children("pin")
            if members:
                for pin in members:
                    self._add_pin(pin, direction)
                continue
            bus_type = bus_types.get(bus.attributes.get("bus_type", ""))
            if bus_type is None:
                raise ViewError(f"{path}: bus {bus.names[0]} has neither pins nor a type")
            low, high = sorted((int(bus_type.attributes["bit_from"]), int(bus_type.attributes["bit_to"])))
            for index in range(low, high + 1):
                self.pins[f"{bus.names[0]}[{index}]"] = direction
                self.arcs[f"{bus.names[0]}[{index}]"] = self._arcs(bus)

    def _add_pin(self, pin, direction):
        for name in pin.names:
            self.pins[name] = pin.attributes.get("direction", direction)
            if pin.attributes.get("clock") == "true":
                self.clocks.add(name)
            self.arcs[name] = self._arcs(pin)

    @staticmethod
    def _arcs(pin):
        arcs = []
        for timing in pin.children("timing"):
            firsts = {}
            for group in timing.groups:
                if "values" in group.complex:
                    firsts[group.kind] = first_value(group)
            arcs.append({
                "type": timing.attributes.get("timing_type", "combinational"),
                "related": timing.attributes.get("related_pin", ""),
                "early": "sdf_cond" in timing.attributes,
                "firsts": firsts,
            })
        return arcs

    def clock_to_output(self, port, early):
        """Clock-to-output at the smallest clock slew and load of the tables, in ps."""
        values = []
        for arc in self.arcs.get(port, []):
            if arc["type"] in CLOCKED_OUTPUT_TYPES and arc["early"] == early:
                values += [value for kind, value in arc["firsts"].items() if kind in ("cell_rise", "cell_fall")]
        if not values:
            return None
        return min(values) if early else max(values)

    def insertion_delay(self, clock):
        """Latest insertion delay at the smallest clock slew of the tables, in ps."""
        for arc in self.arcs.get(clock, []):
            if arc["type"] == "max_clock_tree_path" and arc["firsts"]:
                return max(arc["firsts"].values())
        return None

    def constraint(self, port, check, clock):
        """Largest setup or hold requirement against the clock's rising edge at the
        smallest slews of the tables, in ps."""
        values = []
        for arc in self.arcs.get(port, []):
            if arc["type"] == f"{check}_rising" and arc["related"] == clock:
                values += [value for kind, value in arc["firsts"].items() if kind.endswith("_constraint")]
        return max(values) if values else None


# CHECKS
class Report:
    def __init__(self):
        self.failed = []

    def item(self, passed, name, text):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<18} {text}")
        if not passed:
            self.failed.append(name)

    @staticmethod
    def note(name, text):
        print(f"NOTE  {name:<18} {text}")


def compare_pins(report, name, ports, pins, supplies=()):
    missing = [port for port in ports if port not in pins]
    extra = [pin for pin in pins if pin not in ports and pin not in supplies]
    turned = [port for port in ports if port in pins and pins[port] != ports[port]]
    problems = []
    if missing:
        problems.append(f"{counted(len(missing), 'port')} missing from the {name}: {shorten(missing)}")
    if extra:
        problems.append(f"{counted(len(extra), 'pin')} not in the netlist: {shorten(extra)}")
    if turned:
        problems.append(f"{counted(len(turned), 'pin')} with another direction: {shorten(turned)}")
    report.item(not problems, f"{name} pins", "; ".join(problems) or f"all {len(ports)} ports, same directions")


def check_lef(report, lef, top, ports, die):
    """Check the macro against the ports and the die. Its supply pins are returned,
    because a Liberty model may list them as plain pins."""
    if top not in lef:
        report.item(False, "lef macro", f"no macro {top} among {shorten(lef)}")
        return set()
    macro = lef[top]
    signal_pins = {name: pin["direction"] for name, pin in macro["pins"].items() if pin["use"] not in SUPPLY_USES}
    compare_pins(report, "lef", ports, signal_pins)

    supplies = {name: pin for name, pin in macro["pins"].items() if pin["use"] in SUPPLY_USES}
    uses = {pin["use"] for pin in supplies.values()}
    short = [name for name, pin in supplies.items() if not set(SUPPLY_LAYERS) <= pin["layers"]]
    report.item(uses == SUPPLY_USES and not short, "lef supply pins",
                ", ".join(f"{name} ({pin['use']}) on {' '.join(sorted(pin['layers']))}" for name, pin in sorted(supplies.items()))
                + ("" if uses == SUPPLY_USES else "; a power and a ground pin are needed")
                + (f"; not on every one of {' '.join(SUPPLY_LAYERS)}: {shorten(short)}" if short else ""))

    open_layers = [layer for layer in SIGNAL_LAYERS if layer not in macro["obstructions"]]
    blocked = [layer for layer in SUPPLY_LAYERS if layer in macro["obstructions"]]
    text = f"obstructions on {' '.join(layer for layer in SIGNAL_LAYERS if layer not in open_layers) or 'no signal layer'}"
    if open_layers:
        text += f"; none on {' '.join(open_layers)}"
    text += f"; {' '.join(blocked)} blocked" if blocked else f"; {' '.join(SUPPLY_LAYERS)} left to the supply pins"
    report.item(not open_layers and not blocked, "lef obstructions", text)

    size = macro["size"]
    if size is None:
        report.item(False, "lef size", "no SIZE")
    else:
        same = abs(size[0] - die[0]) < 0.0005 and abs(size[1] - die[1]) < 0.0005
        report.item(same, "lef size", f"{size[0]:.3f} x {size[1]:.3f} um, DEF die {die[0]:.3f} x {die[1]:.3f} um")
    return set(supplies)


def check_arcs(report, corner, model, ports):
    timed_inputs = timed_outputs = 0
    constraint_count = output_count = 0
    untimed = []
    excused = []
    for port, direction in sorted(ports.items()):
        if port in model.clocks:
            continue
        arcs = model.arcs.get(port, [])
        if direction == "input":
            found = [arc for arc in arcs if CONSTRAINT_TYPES.match(arc["type"]) and arc["related"] in model.clocks]
            constraint_count += len(found)
            timed_inputs += bool(found)
        else:
            found = [arc for arc in arcs if arc["type"] in CLOCKED_OUTPUT_TYPES and arc["related"] in model.clocks]
            output_count += len(found)
            timed_outputs += bool(found)
        if found:
            continue
        reason = next((text for pattern, text in UNTIMED_INPUTS.items() if fnmatch.fnmatchcase(port, pattern)), None)
        if direction == "input" and reason:
            excused.append((port, reason))
        else:
            untimed.append(port)
    text = (f"{counted(constraint_count, 'setup and hold arc')} on {counted(timed_inputs, 'input')}, "
            f"{counted(output_count, 'clock-to-output arc')} on {counted(timed_outputs, 'output')}, "
            f"clocks {' '.join(sorted(model.clocks)) or 'none'}")
    if untimed:
        text += f"; no arc on {counted(len(untimed), 'port')}: {shorten(untimed)}"
    report.item(bool(model.clocks) and not untimed, f"{corner} arcs", text)
    for port, reason in excused:
        report.note(f"{corner} untimed", f"{port}: {reason}")


def compare_corners(report, name, slow, fast, outputs):
    """A fast model written with the slow corner loaded keeps the slow clock-to-output,
    which would hide hold misses at the chip top."""
    for early in (False, True):
        side = "early" if early else "late"
        wrong = []
        compared = 0
        for port in outputs:
            slow_delay = slow.clock_to_output(port, early)
            fast_delay = fast.clock_to_output(port, early)
            if slow_delay is None or fast_delay is None:
                continue
            compared += 1
            if fast_delay >= slow_delay:
                wrong.append(f"{port} {fast_delay:.1f} >= {slow_delay:.1f} ps")
        # Models that keep no separate early arcs are compared on their late ones alone.
        if early and compared == 0:
            report.note(f"{name} {side}", "no early arcs in these models")
            continue
        text = f"fast below slow at {compared - len(wrong)} of {counted(compared, 'output')}"
        if wrong:
            text += f"; not at {shorten(wrong, 3)}"
        report.item(compared > 0 and not wrong, f"{name} {side}", text)


def check_corners(report, models, ports):
    slow, fast = models["slow"], models["fast"]
    outputs = [port for port, direction in sorted(ports.items()) if direction == "output"]
    compare_corners(report, "clock-to-q", slow, fast, outputs)

    for port in [port for port in ("cl_rsp_valid", "phy_cmd[0]") if port in ports] or outputs[:1]:
        figures = []
        for corner, model in models.items():
            delay = model.clock_to_output(port, False)
            figures.append(f"{corner} {delay:.1f}" if delay is not None else f"{corner} none")
        report.note("clock-to-q", f"{port}: {', '.join(figures)} ps")
    for clock in sorted(slow.clocks):
        delays = {corner: model.insertion_delay(clock) for corner, model in models.items()}
        if any(delay is not None for delay in delays.values()):
            figures = ", ".join(f"{corner} {'none' if delay is None else f'{delay:.1f}'}" for corner, delay in delays.items())
            report.note("insertion delay", f"{clock}: {figures} ps, latest in the model")


# SHIFT MODELS
def check_shift_arcs(report, corner, model, ports):
    name = f"shift {corner}"
    scan_inputs = sorted(port for port in ports if fnmatch.fnmatchcase(port, SCAN_INPUTS))
    scan_outputs = sorted(port for port in ports if fnmatch.fnmatchcase(port, SCAN_OUTPUTS))
    if not scan_inputs or not scan_outputs or SCAN_ENABLE not in ports or SCAN_CLOCK not in ports:
        report.item(False, f"{name} ports", f"the netlist lacks {SCAN_CLOCK}, {SCAN_ENABLE}, {SCAN_INPUTS} or {SCAN_OUTPUTS}")
        return

    others = sorted(model.clocks - {SCAN_CLOCK})
    text = f"{SCAN_CLOCK} is a clock pin" if SCAN_CLOCK in model.clocks else f"{SCAN_CLOCK} is no clock pin"
    if others:
        text += f"; other clocks {' '.join(others)}"
    report.item(SCAN_CLOCK in model.clocks and not others, f"{name} clock", text)

    def checked(port, check):
        return model.constraint(port, check, SCAN_CLOCK) is not None

    problems = []
    for check in ("setup", "hold"):
        missing = [port for port in scan_inputs if not checked(port, check)]
        if missing:
            problems.append(f"no {check} on {shorten(missing)}")
        if not checked(SCAN_ENABLE, check):
            problems.append(f"no {check} on {SCAN_ENABLE}")
    report.item(not problems, f"{name} inputs",
                "; ".join(problems) or f"setup and hold against {SCAN_CLOCK} on {len(scan_inputs)} scan inputs and {SCAN_ENABLE}")

    missing = [port for port in scan_outputs
               if not any(arc["type"] == "rising_edge" and arc["related"] == SCAN_CLOCK for arc in model.arcs.get(port, []))]
    report.item(not missing, f"{name} outputs",
                f"no rising-edge arc on {shorten(missing)}" if missing
                else f"rising-edge arcs from {SCAN_CLOCK} on {len(scan_outputs)} scan outputs")

    # The functional ports carry no arcs here, so that the chip top times none of their
    # paths during shift.
    scan_ports = set(scan_inputs) | set(scan_outputs) | {SCAN_ENABLE, SCAN_CLOCK}
    timed = [port for port in ports if port not in scan_ports and model.arcs.get(port)]
    report.item(not timed, f"{name} others",
                f"arcs on {counted(len(timed), 'port')} outside the scan ports: {shorten(timed)}" if timed
                else f"no arcs on the other {len(ports) - len(scan_ports)} ports")


def shift_figures(report, corner, model, ports):
    name = f"shift {corner}"
    trees = {arc["type"]: arc["firsts"] for arc in model.arcs.get(SCAN_CLOCK, []) if arc["type"].endswith("_clock_tree_path")}
    for edge in ("rise", "fall"):
        earliest = trees.get("min_clock_tree_path", {}).get(f"cell_{edge}")
        latest = trees.get("max_clock_tree_path", {}).get(f"cell_{edge}")
        if earliest is not None and latest is not None:
            report.note(name, f"{SCAN_CLOCK} insertion delay, {edge}: {earliest:.1f} to {latest:.1f} ps")
    scan_inputs = [port for port in ports if fnmatch.fnmatchcase(port, SCAN_INPUTS)]
    for label, group in (("scan_in", scan_inputs), (SCAN_ENABLE, [SCAN_ENABLE])):
        figures = []
        for check in ("setup", "hold"):
            values = {port: model.constraint(port, check, SCAN_CLOCK) for port in group}
            values = {port: value for port, value in values.items() if value is not None}
            if values:
                port = max(values, key=values.get)
                figures.append(f"{check} {values[port]:.1f} ps ({port})")
        if figures:
            report.note(name, f"worst at {label}: {', '.join(figures)}")
    scan_outputs = [port for port in ports if fnmatch.fnmatchcase(port, SCAN_OUTPUTS)]
    for early in (True, False):
        delays = [model.clock_to_output(port, early) for port in scan_outputs]
        delays = [delay for delay in delays if delay is not None]
        if delays:
            report.note(name, f"scan_out clock-to-output, {'early' if early else 'late'}: {min(delays):.1f} to {max(delays):.1f} ps")


def check_shift(report, models, ports, supplies):
    for corner, model in models.items():
        compare_pins(report, f"shift {corner}", ports, model.pins, supplies)
        check_shift_arcs(report, corner, model, ports)
        report.note(f"shift {corner} library", f"{model.library}, {model.voltage} V, {model.temperature} C")
    scan_outputs = sorted(port for port in ports if fnmatch.fnmatchcase(port, SCAN_OUTPUTS))
    compare_corners(report, "shift clock-to-q", models["slow"], models["fast"], scan_outputs)
    for corner, model in models.items():
        shift_figures(report, corner, model, ports)


def corner_files(report, option, entries):
    """CORNER=FILE pairs, with a slow and a fast one at least."""
    try:
        files = dict(entry.split("=", 1) for entry in entries)
    except ValueError:
        report.item(False, option, f"takes CORNER=FILE: {' '.join(entries)}")
        return None
    missing = [corner for corner in ("slow", "fast") if corner not in files]
    if missing:
        report.item(False, option, f"no {' or '.join(missing)} model given")
        return None
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", help="abstract LEF, checked with --def")
    parser.add_argument("--def", dest="def_file", help="DEF of the final layout, for the die area")
    parser.add_argument("--lib", nargs="+", default=[], metavar="CORNER=FILE", help="functional models")
    parser.add_argument("--shift-lib", nargs="+", default=[], metavar="CORNER=FILE", help="scan shift models")
    args = parser.parse_args()

    report = Report()
    if (args.lef is None) != (args.def_file is None):
        print("views: FAIL, --lef and --def go together")
        return 1
    if args.lef is None and not args.lib and not args.shift_lib:
        print("views: FAIL, nothing to check: give --lef and --def, --lib or --shift-lib")
        return 1
    libs = corner_files(report, "--lib", args.lib) if args.lib else {}
    shift_libs = corner_files(report, "--shift-lib", args.shift_lib) if args.shift_lib else {}
    if libs is None or shift_libs is None:
        print(f"views: FAIL {', '.join(report.failed)}")
        return 1

    try:
        ports = read_netlist_ports(args.netlist, args.top)
        inputs = sum(direction == "input" for direction in ports.values())
        report.item(True, "netlist", f"{args.top}: {len(ports)} ports, {inputs} inputs, {len(ports) - inputs} outputs")
        supplies = set()
        if args.lef is None:
            report.note("lef", "not given, so the abstract is not checked")
        else:
            die = read_die_area(args.def_file)
            supplies = check_lef(report, read_lef(args.lef), args.top, ports, die)
        models = {}
        for corner, path in libs.items():
            model = Model(path, args.top)
            models[corner] = model
            compare_pins(report, corner, ports, model.pins, supplies)
            check_arcs(report, corner, model, ports)
            report.note(f"{corner} library", f"{model.library}, {model.voltage} V, {model.temperature} C")
        if models:
            check_corners(report, models, ports)
        shift_models = {corner: Model(path, args.top) for corner, path in shift_libs.items()}
        if shift_models:
            check_shift(report, shift_models, ports, supplies)
        names = [model.library for model in list(models.values()) + list(shift_models.values())]
        repeated = sorted({name for name in names if names.count(name) > 1})
        report.item(not repeated, "library names",
                    f"{shorten(repeated)} named more than once" if repeated else f"{len(names)} distinct")
    except (OSError, ViewError, KeyError, IndexError, ValueError) as error:
        print(f"views: FAIL, cannot read the views: {error}")
        return 1

    if report.failed:
        print(f"views: FAIL {', '.join(report.failed)}")
        return 1
    print("views: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
