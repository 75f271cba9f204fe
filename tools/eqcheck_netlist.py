#!/usr/bin/env python3

import argparse
import re
import sys

MUX_MODULE = "rts_clock_mux"
CELL = r"^[ \t]*(\w+)[ \t]+\\{name}[ \t]*\((.*?)\);[ \t]*\n"
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def fail(message):
    sys.exit(f"eqcheck_netlist: {message}")


def net(name):
    # An escaped name ends at white space, so one is kept before the bracket.
    return name + " " if name.startswith("\\") else name


def find_cell(text, name):
    pattern = re.compile(CELL.format(name=re.escape(name)), re.S | re.M)
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        fail(f"{len(matches)} cells named {name}")
    match = matches[0]
    return match, match.group(1), dict(PIN.findall(match.group(2)))


# The checker takes a library clock gate for an enable only where its clock comes
# from a clock input through buffers, inverters and clock gates. The AO22 of each
# clock root is none of these, so the INV and AO22 pair becomes one rts_clock_mux,
# which the reference holds as a black box, once its wiring is found as the RTL has it.
def box_clock_mux(text, instance):
    mux_match, mux_cell, mux = find_cell(text, instance + ".u_mux")
    inv_match, inv_cell, inv = find_cell(text, instance + ".u_select_inv")
    if not mux_cell.startswith("AO22x") or not inv_cell.startswith("INVx"):
        fail(f"{instance} is built of {mux_cell} and {inv_cell}, not an AO22 and an inverter")
    if mux.get("A2") != inv.get("Y") or mux.get("B2") != inv.get("A"):
        fail(f"{instance}: the AO22 does not select by the inverter and its input")
    if len(re.findall(r"[(,{\s]" + re.escape(inv["Y"]) + r"[\s,)}]", text)) != 2:
        fail(f"{instance}: the inverted select drives more than the AO22")

    box = (
        f"  {MUX_MODULE} \\{instance} (\n"
        f"    .clk_func({net(mux['A1'])}),\n"
        f"    .clk_test({net(mux['B1'])}),\n"
        f"    .test_mode({net(mux['B2'])}),\n"
        f"    .clk({net(mux['Y'])})\n"
        f"  );\n"
    )
    text = text.replace(mux_match.group(0), box, 1)
    return text.replace(inv_match.group(0), "", 1)


def cells(text):
    pattern = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+|\S+)[ \t]*\((.*?)\);[ \t]*\n", re.S | re.M)
    for match in pattern.finditer(text):
        yield match, match.group(1), match.group(2), dict(PIN.findall(match.group(3)))


# The search finds no relation between the registers while the scan flops read their
# scan inputs beside the data, even with scan_en held at 0. Each scan flop whose SE is
# the scan enable through buffers and inverter pairs becomes its plain twin, and the
# lockup latches, which feed only scan inputs, go with the chains.
def fold_scan(text, scan_enable):
    flops = []
    latches = []
    buffer_input = {}
    loads = {}
    for match, cell, name, pins in cells(text):
        for pin, net_name in pins.items():
            loads.setdefault(net_name, []).append((cell, pin, pins))
        if re.match(r"(CK)?(BUF|HB|INV)\w*x", cell) and "Y" in pins:
            buffer_input[pins["Y"]] = (pins["A"], "INV" in cell)
        if cell.startswith("SDFH"):
            flops.append((match, cell, name, pins))
        if cell.startswith("DLL"):
            latches.append((match, name, pins))

    assigned = set(re.findall(r"^\s*assign\s+(.*?);", text, re.M))

    def only_scan_inputs(net_name):
        if any(net_name in statement for statement in assigned):
            return False
        for cell, pin, pins in loads.get(net_name, []):
            if pin in ("Q", "Y"):
                continue
            if cell.startswith("SDFH") and pin == "SI":
                continue
            if pin == "A" and pins.get("Y") in buffer_input and only_scan_inputs(pins["Y"]):
                continue
            return False
        return True

    # Spare cells (release 2.1) that no fix uses have every input on their cluster's tie
    # net and drive nothing, so they leave the copy with the tie cells that only they
    # read. A spare that a fix has wired in stays as a design cell; a spare flop then has
    # SE on the scan enable like any other.
    edits = []
    spare_nets = set()
    removed = set()
    tie_readers = {}
    parsed = list(cells(text))
    for match, cell, name, pins in parsed:
        inputs = [net_name for pin, net_name in pins.items() if pin not in ("Y", "Q", "QN", "H", "L")]
        if name.lstrip("\\").startswith("spare_") and not cell.startswith("TIEHI") \
                and inputs and all(re.fullmatch(r"\\?spare_\d+_tie_high", net_name) for net_name in inputs):
            removed.add(name)
            edits.append((match.span(), ""))
            spare_nets.update(net_name for pin, net_name in pins.items() if pin in ("Y", "Q", "QN"))
        for net_name in pins.values():
            if re.fullmatch(r"\\?spare_\d+_tie_high", net_name):
                tie_readers.setdefault(net_name, set()).add(name)
    for match, cell, name, pins in parsed:
        if name.lstrip("\\").startswith("spare_") and cell.startswith("TIEHI"):
            tie_net = pins.get("H")
            if not (tie_readers.get(tie_net, set()) - {name}) - removed:
                removed.add(name)
                edits.append((match.span(), ""))
    spare_nets.discard("")
    for match, cell, name, pins in parsed:
        if name not in removed and spare_nets & set(pins.values()):
            fail(f"{name}: connected to a net that an unused spare cell drives")
    flops = [flop for flop in flops if flop[2] not in removed]
    for match, cell, name, pins in flops:
        source = pins["SE"]
        inverted = False
        while source in buffer_input and source != scan_enable:
            source, inverts = buffer_input[source]
            inverted ^= inverts
        if source != scan_enable or inverted:
            fail(f"{name}: SE is not {scan_enable} through buffers and inverter pairs")
        twin = re.sub(r"^SDFHx", "DFFHQNx", cell)
        connections = ", ".join(f".{pin}({net(pins[pin])})" for pin in ("CLK", "D", "QN") if pin in pins)
        edits.append((match.span(), f"  {twin} {name} ({connections});\n"))

    for match, name, pins in latches:
        if "Q" not in pins or not only_scan_inputs(pins["Q"]):
            fail(f"{name}: the latch feeds more than scan inputs")
        edits.append((match.span(), ""))

    pieces = []
    end = 0
    for (start, stop), replacement in sorted(edits):
        pieces.append(text[end:start])
        pieces.append(replacement)
        end = stop
    pieces.append(text[end:])
    text = "".join(pieces)
    return text, len(flops), len(latches)


def remove_output(text, port):
    text, header = re.subn(r",\s*" + re.escape(port) + r"\s*\)\s*;", ");", text, count=1)
    if not header:
        text, header = re.subn(r"(\(\s*)" + re.escape(port) + r"\s*,\s*", r"\1", text, count=1)
    text, declared = re.subn(
        r"^([ \t]*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
        r"\1wire\2" + port + ";",
        text,
        count=1,
        flags=re.M,
    )
    if not header or not declared:
        fail(f"no output port {port}")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--scan-enable")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    instances = sorted(set(re.findall(r"^[ \t]*\w+[ \t]+\\(\S*clock_mux)\.u_mux\b", text, re.M)))
    if not instances:
        fail("no clock-root mux found")
    for instance in instances:
        text = box_clock_mux(text, instance)
    folded = ""
    if args.scan_enable:
        text, flops, latches = fold_scan(text, args.scan_enable)
        folded = f"; {flops} scan flops made plain, {latches} lockup latches removed"
    for port in args.remove_port:
        text = remove_output(text, port)

    with open(args.output, "w") as copy:
        copy.write(text)
    print(f"eqcheck_netlist: boxed {' '.join(instances)}; removed {' '.join(args.remove_port) or 'no port'}{folded}")


if __name__ == "__main__":
    main()
