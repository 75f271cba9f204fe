#!/usr/bin/env python3
import argparse
import itertools
import re
import sys

import netlist_reader

LIBERTY_ITEM = re.compile(r'\b(cell|pin)\s*\(\s*"?([^")]*?)"?\s*\)'
                          r'|\b(direction|function|next_state)\s*:\s*"?([^";]*?)"?\s*;')
OBJECTS = r"\[(get_pins|get_cells|get_ports)\s+(?:\{([^{}]*)\}|([^\s\[\]{}$-][^\s\[\]{}$]*))\]"
SET_OBJECTS = re.compile(r"set\s+(\w+)\s+" + OBJECTS)
CASE = re.compile(r"set_case_analysis\s+([01])\s+\[get_ports\s+(?:\{\s*(\w+)\s*\}|(\w+))\]")
TO_OBJECTS = re.compile(r"-to\s+(?:\$(\w+)|" + OBJECTS + r")(\s|$)")
OPERATORS = {ord("!"): " not ", ord("*"): " and ", ord("&"): " and ", ord("+"): " or ", ord("|"): " or "}


class CheckError(Exception):
    pass


# LIBERTY
def read_liberty(paths):
    cells = {}
    for path in paths:
        with netlist_reader.open_text(path) as source:
            text = source.read()
        cell = pin = None
        for match in LIBERTY_ITEM.finditer(text):
            group, name, attribute, value = match.groups()
            if group == "cell":
                cell, pin = cells.setdefault(name, {"pins": {}, "functions": {}, "next_state": None}), None
            elif group == "pin":
                pin = name
            elif attribute == "next_state" and cell:
                cell["next_state"] = value
            elif pin and cell:
                cell["pins" if attribute == "direction" else "functions"][pin] = value
    return cells


def variables(expression):
    return sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))


def evaluate(expression, values):
    if not re.fullmatch(r"[\w\s!*&+|()]*", expression):
        raise CheckError(f"cannot evaluate '{expression}'")
    text = re.sub(r"[A-Za-z_]\w*", lambda match: f"v[{match.group(0)!r}]", expression).translate(OPERATORS)
    try:
        return bool(eval(text, {"__builtins__": {}}, {"v": values}))
    except (SyntaxError, KeyError) as error:
        raise CheckError(f"cannot evaluate '{expression}': {error}")


# SHIFT CONSTRAINTS
def glob(pattern):
    return re.compile("".join("[^/]*" if c == "*" else "[^/]" if c == "?" else re.escape(c)
                              for c in pattern.replace("\\", "")))


def read_sdc(path):
    objects, cases, groups = {}, {}, []
    with open(path) as source:
        commands = source.read().replace("\\\n", " ").splitlines()
    for line in (command.strip() for command in commands):
        if re.match(r"set\s+\w+\s+\[get_(pins|cells)\b", line):
            match = SET_OBJECTS.fullmatch(line)
            if not match:
                raise CheckError(f"cannot read '{line}' in {path}")
            objects[match[1]] = (match[2], (match[3] or match[4]).split())
        elif line.startswith("set_case_analysis"):
            match = CASE.fullmatch(line)
            if not match:
                raise CheckError(f"cannot read '{line}' in {path}")
            cases[match[2] or match[3]] = int(match[1])
        elif line.startswith("set_false_path") and "-to" in line.split():
            match = TO_OBJECTS.search(line)
            if not match or (match[1] and match[1] not in objects):
                raise CheckError(f"cannot read '{line}' in {path}")
            kind, patterns = objects[match[1]] if match[1] else (match[2], (match[3] or match[4]).split())
            for pattern in patterns if kind == "get_pins" else []:
                instance, _, pin = pattern.rpartition("/")
                if glob(pin).fullmatch("D") and (pin != "D" or not instance):
                    raise CheckError(f"pin pattern {pattern} in '{line}' must name D exactly")
                if pin == "D":
                    groups.append((match[1] or "-to", pattern, glob(instance)))
    return cases, groups


# ENDPOINTS
def check_flop(master, liberty):
    state = liberty.get(master, {}).get("next_state")
    if state is None:
        return f"{master} is not a flop in the Liberty files"
    names = variables(state)
    if "D" not in names or "SE" not in names:
        return f"{master} is not a scan flop with D and SE in next_state '{state}'"
    others = [name for name in names if name not in ("D", "SE")]
    for combination in itertools.product((0, 1), repeat=len(others)):
        values = dict(zip(others, combination), SE=1)
        if evaluate(state, dict(values, D=0)) != evaluate(state, dict(values, D=1)):
            return f"{master} next_state '{state}' depends on D with SE at 1"
    return None


def trace_enable(net, design, liberty, drivers_on, cases):
    inversions, seen = 0, set()
    while True:
        if net is None or net in ("<0>", "<1>"):
            return "SE is unconnected" if net is None else f"SE is tied to {net[1]}"
        if net in seen:
            return f"SE path loops at {net}"
        seen.add(net)
        drivers = drivers_on.get(net, [])
        if len(drivers) != 1:
            return f"SE net {net} has {len(drivers)} drivers"
        name, pin = drivers[0]
        if name is None:
            if cases.get(pin) is None or cases[pin] ^ inversions != 1:
                return f"SE reaches port {pin} at case value {cases.get(pin)} through {inversions} inversions"
            return None
        master = design.cells[name]
        cell = liberty.get(master, {"pins": {}, "functions": {}})
        inputs = [other for other, direction in cell["pins"].items() if direction == "input"]
        function = cell["functions"].get(pin, "")
        response = [evaluate(function, {inputs[0]: value}) for value in (0, 1)] \
            if len(inputs) == 1 and variables(function) == inputs else None
        if response not in ([False, True], [True, False]):
            return f"SE is driven by {master} {name}/{pin}"
        inversions ^= response[0]
        net = design.pins[name].get(inputs[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    args = parser.parse_args()

    try:
        cases, groups = read_sdc(args.sdc)
        if not groups:
            raise CheckError(f"no false path to D pins in {args.sdc}")
        liberty = read_liberty(args.lib)
        design = netlist_reader.read_verilog([args.netlist])
    except (OSError, netlist_reader.NetlistError, CheckError) as error:
        print(f"shift_exceptions: FAIL\n  {error}")
        return 1

    # Pins that the Liberty files leave out, such as the register file buses, go by pin name.
    library = netlist_reader.Library()
    drivers_on = {}
    for name, pins in design.pins.items():
        for pin, net in pins.items():
            direction = liberty.get(design.cells[name], {"pins": {}})["pins"].get(pin)
            if direction == "output" or (direction is None and library.is_output(design.cells[name], pin)):
                drivers_on.setdefault(net, []).append((name, pin))
    for port, (direction, net) in design.ports.items():
        if direction == "input":
            drivers_on.setdefault(net, []).append((None, port))

    failures, endpoints = [], 0
    for label, pattern, instance_glob in groups:
        matched = sorted(name for name in design.cells if instance_glob.fullmatch(name))
        reasons = [] if matched else [f"{pattern} matches nothing in {args.netlist}"]
        for name in matched:
            found = [check_flop(design.cells[name], liberty),
                     trace_enable(design.pins[name].get("SE"), design, liberty, drivers_on, cases)]
            reasons += [f"{name}: {reason}" for reason in found if reason]
        endpoints += len(matched)
        print(f"{label} {pattern}: {len(matched)} instances, {'FAIL' if reasons else 'ok'}")
        failures += reasons

    if failures:
        print("shift_exceptions: FAIL\n" + "\n".join("  " + reason for reason in failures))
        return 1
    print(f"shift_exceptions: PASS ({endpoints} endpoints)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
