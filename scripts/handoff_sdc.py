#!/usr/bin/env python3
import argparse
import re
import sys

# Commands that the hand-off constraints may hold, and those that may stand inside
# brackets. Anything else, a Tcl variable or a procedure among them, fails.
SECTIONS = [
    ("CLOCKS", ["create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency",
                "set_propagated_clock", "set_clock_groups"]),
    ("MODE", ["set_case_analysis"]),
    ("DERATES", ["set_timing_derate"]),
    ("DRIVERS AND LOADS", ["set_driving_cell", "set_input_transition", "set_load"]),
    ("PORT DELAYS", ["set_input_delay", "set_output_delay"]),
    ("EXCEPTIONS", ["set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path",
                    "set_disable_timing"]),
    ("DESIGN RULES", ["set_max_transition", "set_max_capacitance", "set_max_fanout"]),
]
HEAD_COMMANDS = ["set_units", "current_design"]
SDC_COMMANDS = set(HEAD_COMMANDS) | {name for _, names in SECTIONS for name in names}
OBJECT_COMMANDS = {"get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells", "list",
                   "all_inputs", "all_outputs", "all_clocks", "all_registers"}
INTERFACES = [("cl_", "CLIENT INTERFACE"), ("phy_", "PHY INTERFACE"), ("scan_", "SCAN PORTS"), ("", "OTHER PORTS")]
CORNERS = ["slow", "typical", "fast"]
LOG_FINDING = re.compile(r"warning|error|not found|unmatched|ignored|skipped", re.I)


class SdcError(Exception):
    pass


# SDC TEXT
# A command runs on over lines that end in a backslash or that leave a brace or
# bracket open. A comment is one line, as a reader of the file sees it.
def commands(text):
    found = []
    current, start, depth = "", 0, 0
    for number, line in enumerate(text.splitlines(), 1):
        if not current and (not line.strip() or line.lstrip().startswith("#")):
            continue
        if not current:
            start = number
        current += line + "\n"
        depth = nesting(current)
        if depth == 0 and not line.rstrip().endswith("\\"):
            found.append((start, current.rstrip("\n")))
            current = ""
    if current:
        raise SdcError(f"line {start}: command is not closed")
    return found


def nesting(text):
    depth, escaped = 0, False
    for char in text:
        if escaped:
            escaped = False
        elif char == "\\":
            escaped = True
        elif char in "{[":
            depth += 1
        elif char in "}]":
            depth -= 1
    return depth


def name_of(command):
    return command.split(None, 1)[0]


def outside_braces(command):
    kept, depth = [], 0
    for char in command:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif depth == 0:
            kept.append(char)
    return "".join(kept)


def plain_faults(command):
    faults = []
    name = name_of(command)
    if name not in SDC_COMMANDS:
        faults.append(f"{name} is no SDC command")
    bare = outside_braces(command)
    if "$" in bare:
        faults.append("Tcl variable")
    for inner in re.findall(r"\[\s*(\S+)", bare):
        if inner not in OBJECT_COMMANDS:
            faults.append(f"[{inner} ...] inside the command")
    return faults


def ports_of(command):
    match = re.search(r"\[get_ports \{([^}]*)\}\]\s*$", command)
    if not match:
        raise SdcError(f"no port at the end of: {command[:100]}")
    return match.group(1).split()


# OWN AND SESSION REPORTS
def read_report(path, own):
    report = {"latency": {}, "ports": {}, "slack": {}, "commands": {}, "end": False}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if report["end"] or not words:
                raise SdcError(f"{path} line {number}: unparsed line: {line.strip()}")
            kind = words[0]
            if kind == "latency" and own and len(words) == 4:
                report["latency"][(words[1], words[2])] = float(words[3])
            elif kind == "port" and len(words) == 4:
                report["ports"][words[1]] = (words[2], words[3])
            elif kind == "slack" and len(words) == 5 and words[3] in ("setup", "hold"):
                value = None if words[4] == "none" else float(words[4])
                report["slack"][(words[1], words[2], words[3])] = value
            elif kind == "command" and not own and len(words) == 3:
                report["commands"][words[1]] = int(words[2])
            elif kind == "end" and len(words) == 1:
                report["end"] = True
            else:
                raise SdcError(f"{path} line {number}: unparsed line: {line.strip()}")
    missing = [section for section in ("ports", "slack") if not report[section]]
    if own and not report["latency"]:
        missing.append("latency")
    if not own and not report["commands"]:
        missing.append("command")
    if not report["end"]:
        missing.append("end")
    if missing:
        raise SdcError(f"{path}: no {', '.join(missing)} section")
    return report


def reader_findings(path):
    with open(path, errors="replace") as handle:
        lines = handle.read().splitlines()
    if "read_sdc begin" not in lines or "read_sdc end" not in lines:
        raise SdcError(f"{path}: the session did not finish reading the constraints")
    window = lines[lines.index("read_sdc begin") + 1:lines.index("read_sdc end")]
    return [line for line in window if LOG_FINDING.search(line)]


# WRITE
def write(args):
    with open(args.written) as handle:
        written = commands(handle.read())
    with open(args.constraints) as handle:
        units = [command for _, command in commands(handle.read()) if name_of(command) == "set_units"]
    if len(units) != 1:
        raise SdcError(f"{args.constraints}: expected one set_units, found {len(units)}")
    own = read_report(args.own, own=True)

    # The timer names the library of the driving cell, which is the slow corner's;
    # without it the cell is found at whichever corner is loaded.
    kept = []
    for _, command in written:
        if name_of(command) == "set_driving_cell":
            command = re.sub(r" -library \S+", "", command)
        if command not in kept:
            kept.append(command)

    unknown = {name_of(command) for command in kept} - SDC_COMMANDS
    if unknown:
        raise SdcError(f"{args.written}: commands with no place here: {', '.join(sorted(unknown))}")

    lines = units + [command for command in kept if name_of(command) == "current_design"]
    for title, names in SECTIONS:
        body = [command for command in kept if name_of(command) in names]
        if not body:
            continue
        if title == "PORT DELAYS":
            lines += ["", f"# {title}"] + latency_note(own)
            for prefix, heading in INTERFACES:
                group = [command for command in body if ports_of(command)[0].startswith(prefix)]
                body = [command for command in body if command not in group]
                if group:
                    lines += ["", f"# {heading}"] + group
        else:
            lines += ["", f"# {title}"] + body

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{args.out}: {len(kept)} commands")
    return 0


def latency_note(own):
    clocks = sorted({clock for clock, _ in own["latency"]})
    corners = [corner for corner in CORNERS if any((clock, corner) in own["latency"] for clock in clocks)]
    note = [
        "# Each port delay counts from the clock arrival at its -reference_pin, the register",
        "# clock pin nearest the mean arrival over the clock's registers at every corner.",
        "# That mean, midway between early and late arrival, in ps:",
        "#",
        "#   " + f"{'clock':10}" + "".join(f"{corner:>10}" for corner in corners),
    ]
    for clock in clocks:
        note.append("#   " + f"{clock:10}" + "".join(f"{own['latency'][(clock, corner)]:10.1f}" for corner in corners))
    return note


# CHECK
def check(args):
    failures = []
    with open(args.sdc) as handle:
        text = handle.read()
    listed = {}
    for number, command in commands(text):
        for fault in plain_faults(command):
            failures.append(f"{args.sdc} line {number}: {fault}")
        listed[name_of(command)] = listed.get(name_of(command), 0) + 1
    for number, line in enumerate(text.splitlines(), 1):
        if line.lstrip().startswith("#") and line.rstrip().endswith("\\"):
            failures.append(f"{args.sdc} line {number}: a comment runs on into the next line")

    own = read_report(args.own, own=True)
    rows = []
    for corner, log, path in args.session:
        for line in reader_findings(log):
            failures.append(f"{corner}: reading the constraints: {line.strip()}")
        session = read_report(path, own=False)

        for name in sorted(set(listed) | set(session["commands"])):
            if listed.get(name, 0) != session["commands"].get(name, 0):
                failures.append(f"{corner}: {name}: {listed.get(name, 0)} in the file, "
                                f"{session['commands'].get(name, 0)} read")

        for port in sorted(set(own["ports"]) | set(session["ports"])):
            ours, theirs = own["ports"].get(port), session["ports"].get(port)
            if theirs and theirs[1] == "unconstrained":
                failures.append(f"{corner}: {port} ({theirs[0]}) is unconstrained")
            elif ours != theirs:
                failures.append(f"{corner}: {port} is {describe(theirs)} with the hand-off constraints "
                                f"and {describe(ours)} with the block's own")

        groups = sorted({key for key in own["slack"] if key[1] == corner} | set(session["slack"]))
        if not groups:
            failures.append(f"{corner}: no port group timed")
        for key in groups:
            ours, theirs = own["slack"].get(key, "missing"), session["slack"].get(key, "missing")
            if "missing" in (ours, theirs):
                failures.append(f"{key[1]} {key[2]} {key[0]}: no figure in the "
                                f"{'block' if ours == 'missing' else 'hand-off'} report")
                continue
            rows.append((key, ours, theirs))
            if (ours is None) != (theirs is None) or (ours is not None and abs(ours - theirs) > args.tolerance):
                failures.append(f"{key[1]} {key[2]} {key[0]}: {figure(theirs)} ps with the hand-off "
                                f"constraints, {figure(ours)} ps with the block's own")

    print(f"{args.mode}: port slack in ps, block's own constraints against the hand-off file")
    print(f"{'group':10} {'corner':7} {'check':6} {'own':>10} {'hand-off':>10} {'diff':>8}")
    for (group, corner, kind), ours, theirs in rows:
        difference = "" if ours is None or theirs is None else f"{theirs - ours:8.3f}"
        print(f"{group:10} {corner:7} {kind:6} {figure(ours):>10} {figure(theirs):>10} {difference:>8}")
    for failure in failures:
        print(f"handoff_sdc: {failure}")
    if failures:
        print(f"handoff_sdc: FAIL, {len(failures)} findings in {args.sdc}")
        return 1
    print(f"handoff_sdc: PASS, {args.sdc} reads alone and gives the block's own port slack "
          f"within {args.tolerance} ps")
    return 0


def describe(entry):
    return "absent" if entry is None else f"{entry[1]} ({entry[0]})"


def figure(value):
    return "none" if value is None else f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    writing = steps.add_parser("write")
    writing.add_argument("--written", required=True)
    writing.add_argument("--constraints", required=True)
    writing.add_argument("--own", required=True)
    writing.add_argument("--out", required=True)
    checking = steps.add_parser("check")
    checking.add_argument("--mode", required=True)
    checking.add_argument("--sdc", required=True)
    checking.add_argument("--own", required=True)
    checking.add_argument("--session", nargs=3, action="append", required=True, metavar=("CORNER", "LOG", "REPORT"))
    checking.add_argument("--tolerance", type=float, required=True)
    args = parser.parse_args()
    try:
        return write(args) if args.step == "write" else check(args)
    except (OSError, ValueError, SdcError) as error:
        print(f"handoff_sdc: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
