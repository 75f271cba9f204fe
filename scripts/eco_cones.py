"""Functional ECO: finds the register and macro inputs whose logic differs between two
synthesized netlists, and writes the edit that copies their new fan-in cones into the
final netlist of the layout, with the gates that the edit leaves unloaded."""

import argparse
import gzip
import hashlib
import re
import sys

import netlist_reader

WORD = (1 << 64) - 1
CHECK_SEED = 1 << 20      # rounds from here on draw each leaf's share of ones apart


# LIBERTY
class Cells:
    """Output functions of combinational cells, and the names of the others."""

    def __init__(self, paths):
        self.functions = {}       # master -> {output pin: python expression}
        self.inputs = {}          # master -> [input pins]
        self.state = set()        # masters with a flip-flop, latch or clock gate
        for path in paths:
            self._read(path)

    def _read(self, path):
        opener = gzip.open if path.endswith(".gz") else open
        master = None
        pin = None
        direction = None
        with opener(path, "rt") as lib:
            for line in lib:
                text = line.strip()
                found = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)", text)
                if found:
                    master = found.group(1)
                    self.functions.setdefault(master, {})
                    self.inputs.setdefault(master, [])
                    pin = None
                    continue
                if master is None:
                    continue
                if re.match(r"(ff|latch|ff_bank|latch_bank|statetable)\s*\(", text) or "clock_gating_integrated_cell" in text:
                    self.state.add(master)
                    continue
                found = re.match(r"pin\s*\(\s*\"?([^\")]+)\"?\s*\)", text)
                if found:
                    pin = found.group(1)
                    direction = None
                    continue
                found = re.match(r"direction\s*:\s*(\w+)", text)
                if found and pin:
                    direction = found.group(1)
                    if direction == "input" and pin not in self.inputs[master]:
                        self.inputs[master].append(pin)
                    continue
                found = re.match(r"function\s*:\s*\"([^\"]*)\"", text)
                if found and pin and direction == "output":
                    self.functions[master][pin] = _python(found.group(1))

    def combinational(self, master):
        return master in self.functions and master not in self.state and bool(self.functions[master])


def _python(expression):
    text = expression.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    text = re.sub(r"\b1\b", "WORD", text)
    return compile(text.strip(), expression, "eval")


# LOGIC OF ONE NETLIST
class Logic:
    def __init__(self, design, cells, library):
        self.design = design
        self.cells = cells
        self.driver = {}          # net -> (instance, pin) of a combinational output
        self.leaf = {}            # net -> name of the value that drives it
        self.endpoints = {}       # name -> net
        for name, pins in design.pins.items():
            master = design.cells[name]
            combinational = cells.combinational(master)
            for pin, net in pins.items():
                if net is None:
                    continue
                output = library.is_output(master, pin)
                if combinational and output:
                    self.driver[net] = (name, pin)
                elif output:
                    self.leaf[net] = f"{name}/{pin}"
                elif not combinational:
                    self.endpoints[f"{name}/{pin}"] = net
        for port, (direction, net) in design.ports.items():
            if direction == "input":
                self.leaf.setdefault(net, f"port {port}")
            else:
                self.endpoints[f"port {port}"] = net
        self.values = {}

    def simulate(self, seed):
        self.values = {"<0>": 0, "<1>": WORD}
        self.seed = seed
        return self

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in self.driver:
                name, pin = self.driver[current]
                pins = self.design.pins[name]
                missing = [pins[i] for i in self.cells.inputs[self.design.cells[name]]
                           if pins.get(i) is not None and pins[i] not in self.values]
                if missing:
                    stack.extend(missing)
                    continue
                scope = {"WORD": WORD}
                for i in self.cells.inputs[self.design.cells[name]]:
                    scope[i] = self.values.get(pins.get(i), 0) if pins.get(i) is not None else 0
                self.values[current] = eval(self.cells.functions[self.design.cells[name]][pin], scope) & WORD
            else:
                source = self.leaf.get(current, f"undriven {current}")
                self.values[current] = leaf_word(self.seed, source)
            stack.pop()
        return self.values[net]

    def cone(self, net):
        """Combinational cells in the fan-in of a net, and the nets where it stops."""
        cells = set()
        leaves = set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in self.driver:
                name, _ = self.driver[current]
                cells.add(name)
                pins = self.design.pins[name]
                for i in self.cells.inputs[self.design.cells[name]]:
                    if pins.get(i) is not None:
                        stack.append(pins[i])
            else:
                leaves.add(current)
        return cells, leaves


def changed_endpoints(old, new, rounds):
    """Endpoints whose value differs between the netlists on some pattern of the leaves."""
    old_only = sorted(set(old.endpoints) - set(new.endpoints))
    new_only = sorted(set(new.endpoints) - set(old.endpoints))
    common = sorted(set(old.endpoints) & set(new.endpoints))
    differ = set()
    # The rounds of the signatures, then as many drawn apart, as the reuse of nets is
    # checked, since the first draw alone once missed two staging enables.
    for round_ in list(range(rounds)) + list(range(CHECK_SEED, CHECK_SEED + rounds)):
        old.simulate(round_)
        new.simulate(round_)
        for endpoint in common:
            if endpoint in differ:
                continue
            if old.value(old.endpoints[endpoint]) != new.value(new.endpoints[endpoint]):
                differ.add(endpoint)
    return sorted(differ), old_only, new_only


def leaf_word(seed, source):
    """64 patterns of one leaf. Most rounds draw a share of ones for each register word
    (the bits of a bus together), from nearly none to nearly all, so that states such
    as an empty window or a zero count are reached as well as random ones. Every third
    round gives all leaves the same share, nearly none or nearly all, so that states in
    which every unit is idle at once are reached too (a clock enable that only differs
    while all other terms of its OR are off)."""
    if seed >= CHECK_SEED:
        bias = hashlib.blake2b(f"{seed}:{source}:bias".encode(), digest_size=1).digest()[0] % 5
    elif seed % 3 == 0:
        bias = 0 if (seed // 3) % 2 == 0 else 4
    else:
        bus = re.sub(r"\[\d+\]", "", source)
        bias = hashlib.blake2b(f"{seed}:{bus}".encode(), digest_size=1).digest()[0] % 5
    digest = hashlib.blake2b(f"{seed}:{source}".encode(), digest_size=48).digest()
    parts = [int.from_bytes(digest[8 * k:8 * k + 8], "little") for k in range(6)]
    if bias == 0:
        return parts[0] & parts[1] & parts[2] & parts[3] & parts[4] & parts[5]
    if bias == 1:
        return parts[0] & parts[1] & parts[2]
    if bias == 2:
        return parts[0]
    if bias == 3:
        return parts[0] | parts[1] | parts[2]
    return parts[0] | parts[1] | parts[2] | parts[3] | parts[4] | parts[5]


# EDIT OF THE LAYOUT'S NETLIST
def tcl_word(text):
    return "{" + text + "}"


def buffered_port_net(target, port, library):
    """The net behind an input port's buffer, where the layout has one, else the port's own."""
    net = target.port_net(port)
    for name, pins in target.pins.items():
        if not name.startswith("port_buffer"):
            continue
        master = target.cells[name]
        inputs = [pin for pin, value in pins.items() if value == net and not library.is_output(master, pin)]
        outputs = [value for pin, value in pins.items() if library.is_output(master, pin)]
        if inputs and outputs:
            return outputs[0]
    return net


def signatures(logic, nets, rounds):
    """The values of each net over every pattern, as a digest."""
    words = {net: [] for net in nets}
    for round_ in range(rounds):
        logic.simulate(round_)
        for net in nets:
            words[net].append(logic.value(net))
    return {net: hashlib.blake2b(b"".join(w.to_bytes(8, "little") for w in values), digest_size=16).digest()
            for net, values in words.items()}


def read_places(def_path):
    """Lower-left corner of each placed component of a DEF."""
    places = {}
    with open(def_path) as text:
        inside = False
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside and line.lstrip().startswith("-"):
                found = re.search(r"^\s*-\s+(\S+)\s.*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if found:
                    places[netlist_reader._def_name(found.group(1))] = (int(found.group(2)), int(found.group(3)))
    return places


def agree(first, first_net, second, second_net, rounds):
    """Whether two nets also agree on patterns drawn apart from those of the signatures.
    Signatures alone once took a net of release 1.0 that differed from the new one only
    where several bits of a count were set together."""
    for round_ in range(CHECK_SEED, CHECK_SEED + rounds):
        first.simulate(round_)
        second.simulate(round_)
        if first.value(first_net) != second.value(second_net):
            return False
    return True


def plan_edit(new, target_logic, changed, library, rounds, places, check_rounds=512):
    """Cells, nets and connections that copy the new cones into the target. A net of the new
    cone whose values equal those of a net that the layout already has is taken from the
    layout instead, from the driver nearest to the endpoint, so that only logic that is
    really new is copied and the register outputs that the cones read gain few loads."""
    target = target_logic.design
    cone_nets = set()
    for endpoint in changed:
        cells_, leaves_ = new.cone(new.endpoints[endpoint])
        for name in cells_:
            cone_nets |= {net for net in new.design.pins[name].values() if net is not None}
    target_nets = set(target_logic.driver) | set(target_logic.leaf)
    new_signature = signatures(new, sorted(cone_nets), rounds)
    target_signature = signatures(target_logic, sorted(target_nets), rounds)
    by_signature = {}
    for net, signature in target_signature.items():
        by_signature.setdefault(signature, []).append(net)

    def driver_place(net):
        source = target_logic.driver.get(net)
        name = source[0] if source else target_logic.leaf.get(net, "").split("/")[0]
        return places.get(name)

    copied = set()
    leaves = {}              # net of the new netlist -> ("net", target net) or ("pin", instance, pin) or constant
    reused = set()
    problems = []
    for endpoint in changed:
        instance = endpoint.rsplit("/", 1)[0]
        anchor = places.get(instance, (0, 0))
        stack = [new.endpoints[endpoint]]
        while stack:
            net = stack.pop()
            if net in leaves:
                continue
            if net in ("<0>", "<1>"):
                leaves[net] = net
                continue
            if net in new.driver:
                name, _ = new.driver[net]
                if name in copied:
                    continue
                matches = sorted(by_signature.get(new_signature.get(net), []), key=lambda candidate: (
                    abs((driver_place(candidate) or anchor)[0] - anchor[0]) +
                    abs((driver_place(candidate) or anchor)[1] - anchor[1]), candidate))
                best = next((candidate for candidate in matches
                             if agree(new, net, target_logic, candidate, check_rounds)), None)
                if best is not None:
                    leaves[net] = ("net", best)
                    reused.add(best)
                    continue
                copied.add(name)
                pins = new.design.pins[name]
                for pin in new.cells.inputs[new.design.cells[name]]:
                    if pins.get(pin) is not None:
                        stack.append(pins[pin])
                continue
            source = new.leaf.get(net)
            if source is None:
                problems.append(f"cone leaf {net} has no driver in the new netlist")
                continue
            if source.startswith("port "):
                leaves[net] = ("net", buffered_port_net(target, source[5:], library))
                reused.add(leaves[net][1])
                continue
            leaf_instance, pin = source.rsplit("/", 1)
            if leaf_instance not in target.cells:
                problems.append(f"cone leaf {source}: no instance {leaf_instance} in the layout")
                continue
            existing = target.pins[leaf_instance].get(pin)
            leaves[net] = ("net", existing) if existing else ("pin", leaf_instance, pin)

    new_nets = {}
    for name in sorted(copied):
        for pin, net in new.design.pins[name].items():
            if net is None or net in leaves:
                continue
            new_nets.setdefault(net, f"eco_net{len(new_nets)}")
    return copied, leaves, new_nets, reused, problems


def sweep(target, cells, library, disconnected, reused=()):
    """Target cells that drive nothing once the endpoints have left their old nets. Nets
    that the copied cells read keep their drivers."""
    loads = {net: {("copied", "")} for net in reused}
    for name, pins in target.pins.items():
        master = target.cells[name]
        for pin, net in pins.items():
            if net is None or library.is_output(master, pin):
                continue
            if (name, pin) in disconnected:
                continue
            loads.setdefault(net, set()).add((name, pin))
    for port, (direction, net) in target.ports.items():
        if direction != "input":
            loads.setdefault(net, set()).add(("port", port))

    dead = set()
    changed = True
    while changed:
        changed = False
        for name, pins in target.pins.items():
            if name in dead or not cells.combinational(target.cells[name]):
                continue
            master = target.cells[name]
            outputs = [net for pin, net in pins.items() if library.is_output(master, pin)]
            if any(net is not None and loads.get(net) for net in outputs):
                continue
            dead.add(name)
            changed = True
            for pin, net in pins.items():
                if net is not None and not library.is_output(master, pin):
                    loads.get(net, set()).discard((name, pin))
    return sorted(dead)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="netlist synthesized from the frozen RTL")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--target", required=True, help="final netlist of the layout that is edited")
    parser.add_argument("--target-def", required=True, help="final DEF of that layout, for the places of its cells")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", default=[])
    parser.add_argument("--top", required=True)
    parser.add_argument("--rounds", type=int, default=64, help="rounds of 64 random patterns")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells = Cells(args.lib)
    library = netlist_reader.Library(args.lef)
    old = Logic(netlist_reader.read_verilog([args.old], args.top), cells, library)
    new = Logic(netlist_reader.read_verilog([args.new], args.top), cells, library)
    target_logic = Logic(netlist_reader.read_verilog([args.target], args.top), cells, library)
    target = target_logic.design

    changed, old_only, new_only = changed_endpoints(old, new, args.rounds)
    problems = []
    for endpoint in old_only + new_only:
        problems.append(f"endpoint {endpoint} is in one netlist only")
    for endpoint in changed:
        if endpoint.startswith("port "):
            problems.append(f"output {endpoint} changed; the edit rewires register and macro inputs only")

    copied, leaf_nets, new_nets, reused, more = plan_edit(new, target_logic, [e for e in changed if not e.startswith("port ")],
                                                          library, args.rounds, read_places(args.target_def))
    leaves = set(leaf_nets)
    problems += more
    endpoint_pins = []
    for endpoint in changed:
        if endpoint.startswith("port "):
            continue
        instance, pin = endpoint.rsplit("/", 1)
        if instance not in target.cells:
            problems.append(f"changed endpoint {endpoint}: no instance {instance} in the layout")
            continue
        endpoint_pins.append((instance, pin, new.endpoints[endpoint]))
    # Cells that drove nothing before the edit are left as they are.
    unloaded = set(sweep(target, cells, library, set()))
    dead = [name for name in sweep(target, cells, library, {(i, p) for i, p, _ in endpoint_pins}, reused)
            if name not in unloaded]

    with open(args.report, "w") as report:
        report.write(f"endpoints in both netlists: {len(set(old.endpoints) & set(new.endpoints))}, "
                     f"compared on {args.rounds * 64} patterns\n")
        report.write(f"endpoints that differ and take the new cone: {len(changed)}\n")
        for endpoint in changed:
            report.write(f"  {endpoint}\n")
        report.write(f"cells copied from the new netlist: {len(copied)}\n")
        report.write(f"cone leaves: {len(leaves)}, of which {len(reused)} nets of the layout reused\n")
        for net, where in sorted(leaf_nets.items()):
            shown = where if isinstance(where, str) else " ".join(where[1:])
            report.write(f"  {new.leaf.get(net, 'logic')}: {shown}\n")
        report.write(f"cells without loads before the edit, left in place: {len(unloaded)}\n")
        report.write(f"cells left without loads in the layout: {len(dead)}\n")
        for name in dead:
            report.write(f"  {name} {target.cells[name]}\n")
        for problem in problems:
            report.write(f"ERROR: {problem}\n")

    if problems:
        for problem in problems:
            print(f"eco_cones: {problem}", file=sys.stderr)
        return 1

    # The edit, in odb commands, sourced by the patch stage.
    lines = ["set eco_block [ord::get_db_block]", "set eco_db [ord::get_db]", "set eco_added {}", "set eco_nets {}", "set eco_old_nets {}"]
    lines.append("proc eco_net {name} {")
    lines.append("    set net [odb::dbNet_create [ord::get_db_block] $name]")
    lines.append("    lappend ::eco_nets $net")
    lines.append("    return $net")
    lines.append("}")
    lines.append("# NETS OF THE COPIED CONES")
    for net, name in sorted(new_nets.items(), key=lambda item: item[1]):
        lines.append(f"set eco_netmap({name}) [eco_net {name}]")
    lines.append("# NETS AT THE CONE LEAVES")
    leaf_names = {}
    for index, (net, where) in enumerate(sorted(leaf_nets.items())):
        name = f"leaf{index}"
        leaf_names[net] = name
        if net in ("<0>", "<1>"):
            tie = "TIEHIx1_ASAP7_75t_R" if net == "<1>" else "TIELOx1_ASAP7_75t_R"
            pin = "H" if net == "<1>" else "L"
            lines.append(f"set eco_netmap({name}) [eco_net eco_tie{index}]")
            lines.append(f"set inst [odb::dbInst_create $eco_block [$eco_db findMaster {tie}] eco_tie{index}]")
            lines.append("lappend eco_added $inst")
            lines.append(f"[$inst findITerm {pin}] connect $eco_netmap({name})")
        elif where[0] == "net":
            lines.append(f"set eco_netmap({name}) [$eco_block findNet {tcl_word(where[1])}]")
        else:
            _, instance, pin = where
            lines.append(f"set eco_netmap({name}) [eco_net eco_leaf{index}]")
            lines.append(f"[[$eco_block findInst {tcl_word(instance)}] findITerm {pin}] connect $eco_netmap({name})")
    lines.append("# COPIED CELLS")
    for name in sorted(copied):
        master = new.design.cells[name]
        instance = "eco" + re.sub(r"[^A-Za-z0-9_]", "_", name)
        lines.append(f"set inst [odb::dbInst_create $eco_block [$eco_db findMaster {master}] {instance}]")
        lines.append("lappend eco_added $inst")
        for pin, net in sorted(new.design.pins[name].items()):
            if net is None:
                continue
            key = leaf_names[net] if net in leaves else new_nets[net]
            lines.append(f"[$inst findITerm {pin}] connect $eco_netmap({key})")
    lines.append("# CHANGED REGISTER AND MACRO INPUTS")
    for instance, pin, net in endpoint_pins:
        key = leaf_names[net] if net in leaves else new_nets[net]
        lines.append(f"set iterm [[$eco_block findInst {tcl_word(instance)}] findITerm {pin}]")
        lines.append("if {[$iterm getNet] ne \"NULL\"} {lappend eco_old_nets [$iterm getNet]}")
        lines.append("$iterm disconnect")
        lines.append(f"$iterm connect $eco_netmap({key})")
    lines.append("# CELLS LEFT WITHOUT LOADS")
    lines.append("set eco_swept {}")
    for name in dead:
        lines.append(f"lappend eco_swept {tcl_word(name)}")
    with open(args.tcl, "w") as tcl:
        tcl.write("\n".join(lines) + "\n")

    print(f"eco_cones: {len(changed)} endpoints differ, {len(copied)} cells copied, {len(dead)} cells swept")
    return 0


if __name__ == "__main__":
    sys.exit(main())
