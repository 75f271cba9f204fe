"""Gate-level Verilog and DEF, read into flat cells, pins and nets."""

import gzip
import re

TOKEN = re.compile(
    r"\\(\S+)"                                  # escaped identifier
    r"|([A-Za-z_][\w$]*)"                       # identifier
    r"|(\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)"  # number
    r"|(\S)"                                    # symbol
)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
DIRECTIONS = ("input", "output", "inout")
CONSTANT_NETS = {"0": "<0>", "1": "<1>"}

# Pin names that drive a net, for masters that no LEF describes
OUTPUT_PIN_NAMES = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rdata_out"}


class NetlistError(Exception):
    pass


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


class Design:
    def __init__(self):
        self.cells = {}        # name -> master
        self.pins = {}         # name -> {pin bit: net}
        self.ports = {}        # port bit -> (direction, net)
        self.top = None

    def loads(self, library):
        """Index every net by the cell input pins on it."""
        loads = {}
        for name, pins in self.pins.items():
            master = self.cells[name]
            for pin, net in pins.items():
                if net is not None and not library.is_output(master, pin):
                    loads.setdefault(net, []).append((name, pin))
        return loads

    def port_net(self, port):
        if port in self.ports:
            return self.ports[port][1]
        raise NetlistError(f"no port {port} in {self.top}")


# LIBRARY
class Library:
    """Pin directions and classes of masters, from LEF where given."""

    def __init__(self, lef_paths=()):
        self.directions = {}
        self.classes = {}
        for path in lef_paths:
            self._read_lef(path)

    def _read_lef(self, path):
        master = None
        pin = None
        with open_text(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    self.directions.setdefault(master, {})
                elif words[0] == "CLASS" and master and pin is None:
                    self.classes[master] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    self.directions[master][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master:
                        master = None

    def is_output(self, master, pin):
        base = pin.split("[", 1)[0]
        known = self.directions.get(master)
        if known:
            direction = known.get(pin) or known.get(base)
            if direction:
                return direction == "output"
        return base in OUTPUT_PIN_NAMES

    def is_block(self, master):
        cls = self.classes.get(master)
        if cls is not None:
            return cls.startswith("BLOCK")
        return master.startswith("fakeregfile") or master.startswith("fakeram")


# VERILOG
def _tokens(text):
    text = COMMENT.sub(" ", text)
    out = []
    for escaped, ident, number, symbol in TOKEN.findall(text):
        if escaped:
            out.append(("id", escaped))
        elif ident:
            out.append(("id", ident))
        elif number:
            out.append(("num", number.replace(" ", "")))
        else:
            out.append(("sym", symbol))
    return out


def _number_bits(text):
    """Bits of a Verilog number, least significant first."""
    if "'" not in text:
        value = int(text)
        return [str((value >> i) & 1) for i in range(32)]
    size, rest = text.split("'", 1)
    rest = rest.lstrip("sS")
    base = rest[0].lower()
    digits = rest[1:].replace("_", "").lower()
    width = int(size) if size else 32
    bits = []
    if base == "d":
        value = int(digits)
        bits = [str((value >> i) & 1) for i in range(width)]
    else:
        per_digit = {"b": 1, "o": 3, "h": 4}[base]
        for digit in reversed(digits):
            if digit in "xz?":
                bits.extend(["x"] * per_digit)
            else:
                value = int(digit, 16 if base == "h" else 8 if base == "o" else 2)
                bits.extend(str((value >> i) & 1) for i in range(per_digit))
    bits = (bits + ["0"] * width)[:width]
    return bits


class _Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ranges = {}           # signal -> (msb, lsb) or None
        self.directions = {}       # port -> direction
        self.assigns = []          # (lhs bits, rhs bits)
        self.instances = []        # (master, name, {pin: bits})


class _Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else ("eof", "")

    def take(self, value=None):
        token = self.peek()
        if value is not None and token[1] != value:
            raise NetlistError(f"expected '{value}', found '{token[1]}' at token {self.position}")
        self.position += 1
        return token

    def skip_balanced(self, open_symbol, close_symbol):
        depth = 0
        while True:
            kind, value = self.take()
            if kind == "eof":
                raise NetlistError("unbalanced brackets")
            if value == open_symbol:
                depth += 1
            elif value == close_symbol:
                depth -= 1
                if depth == 0:
                    return

    def range_(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return (msb, lsb)

    def modules(self):
        modules = {}
        while self.peek()[0] != "eof":
            kind, value = self.take()
            if value == "module":
                module = self.module()
                modules[module.name] = module
        return modules

    def module(self):
        module = _Module(self.take()[1])
        if self.peek()[1] == "#":
            self.take("#")
            self.skip_balanced("(", ")")
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                if self.peek()[1] in DIRECTIONS:
                    self.ansi_port(module)
                else:
                    module.port_order.append(self.take()[1])
                    if self.peek()[1] == ",":
                        self.take(",")
            self.take(")")
        self.take(";")

        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if kind == "eof":
                raise NetlistError(f"module {module.name} has no endmodule")
            if value in DIRECTIONS or value in ("wire", "tri", "supply0", "supply1"):
                self.declaration(module)
            elif value == "assign":
                self.take()
                lhs = self.expression(module)
                self.take("=")
                rhs = self.expression(module)
                self.take(";")
                module.assigns.append((lhs, rhs))
            elif value in ("always", "initial", "reg", "primitive", "function", "task", "generate"):
                raise NetlistError(f"module {module.name} is not a gate-level netlist ('{value}')")
            elif kind == "id":
                self.instance(module)
            else:
                self.take()

    def ansi_port(self, module):
        direction = self.take()[1]
        if self.peek()[1] in ("wire", "logic"):
            self.take()
        width = self.range_()
        while True:
            name = self.take()[1]
            module.port_order.append(name)
            module.directions[name] = direction
            module.ranges[name] = width
            if self.peek()[1] != ",":
                return
            if self.peek(1)[1] in DIRECTIONS:
                self.take(",")
                return
            self.take(",")

    def declaration(self, module):
        keyword = self.take()[1]
        if self.peek()[1] in ("wire", "logic"):
            self.take()
        width = self.range_()
        while True:
            name = self.take()[1]
            if keyword in DIRECTIONS:
                module.directions[name] = keyword
            if name not in module.ranges or width is not None:
                module.ranges[name] = width
            if keyword in ("supply0", "supply1"):
                module.assigns.append(([name], [keyword[-1]]))
            if self.peek()[1] == "=":
                self.take("=")
                module.assigns.append(([name], self.expression(module)))
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def instance(self, module):
        master = self.take()[1]
        if self.peek()[1] == "#":
            self.take("#")
            self.skip_balanced("(", ")")
        name = self.take()[1]
        if self.peek()[1] == "[":
            raise NetlistError(f"instance array {name} is not supported")
        self.take("(")
        pins = {}
        position = 0
        while self.peek()[1] != ")":
            if self.peek()[1] == ".":
                self.take(".")
                pin = self.take()[1]
                self.take("(")
                bits = [] if self.peek()[1] == ")" else self.expression(module)
                self.take(")")
                pins[pin] = bits
            else:
                pins[position] = self.expression(module)
            position += 1
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((master, name, pins))

    def expression(self, module):
        """Bits of an expression, most significant first."""
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            if self.peek()[0] == "num" and self.peek(1)[1] == "{":
                count = int(self.take()[1])
                inner = self.expression(module)
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if kind == "num":
            self.take()
            return list(reversed(_number_bits(value)))
        if kind == "id":
            self.take()
            if self.peek()[1] == "[":
                self.take("[")
                msb = int(self.take()[1])
                lsb = msb
                if self.peek()[1] == ":":
                    self.take(":")
                    lsb = int(self.take()[1])
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{value}[{i}]" for i in range(msb, lsb + step, step)]
            return [("whole", value)]
        raise NetlistError(f"unexpected '{value}' in an expression")


class _Union:
    def __init__(self):
        self.parent = {}

    def find(self, item):
        parent = self.parent
        root = item
        while parent.get(root, root) != root:
            root = parent[root]
        while parent.get(item, item) != root:
            parent[item], item = root, parent[item]
        return root

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            if second.startswith("<"):
                first, second = second, first
            self.parent[second] = first


def _signal_bits(module, name):
    width = module.ranges.get(name)
    if width is None:
        return [name]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


def _resolve(module, bits):
    out = []
    for bit in bits:
        if isinstance(bit, tuple):
            out.extend(_signal_bits(module, bit[1]))
        else:
            out.append(bit)
    return out


def _scoped(prefix, bit):
    if bit in CONSTANT_NETS:
        return CONSTANT_NETS[bit]
    if bit == "x" or bit == "z":
        return None
    return prefix + bit


def read_verilog(paths, top=None):
    modules = {}
    for path in paths:
        with open_text(path) as source:
            modules.update(_Parser(_tokens(source.read())).modules())
    if not modules:
        raise NetlistError("no module in " + " ".join(paths))
    if top is None:
        used = {master for module in modules.values() for master, _, _ in module.instances}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise NetlistError("cannot tell the top module among " + ", ".join(sorted(tops)))
        top = tops[0]
    if top not in modules:
        raise NetlistError(f"no module {top}")

    design = Design()
    design.top = top
    union = _Union()
    raw_pins = {}

    def expand(module, prefix):
        for lhs, rhs in module.assigns:
            lhs = _resolve(module, lhs)
            rhs = _resolve(module, rhs)
            rhs = (["0"] * len(lhs) + rhs)[-len(lhs):] if len(rhs) < len(lhs) else rhs[-len(lhs):]
            for left, right in zip(lhs, rhs):
                left = _scoped(prefix, left)
                right = _scoped(prefix, right)
                if left and right:
                    union.join(right, left)
        for master, name, pins in module.instances:
            path = prefix + name
            child = modules.get(master)
            if child is None:
                cell_pins = {}
                for pin, bits in pins.items():
                    bits = _resolve(module, bits)
                    if len(bits) == 1:
                        cell_pins[pin] = _scoped(prefix, bits[0])
                    else:
                        for index, bit in enumerate(reversed(bits)):
                            cell_pins[f"{pin}[{index}]"] = _scoped(prefix, bit)
                design.cells[path] = master
                raw_pins[path] = cell_pins
                continue
            # Hierarchy is flattened with '/' between instance names, as in DEF.
            inner = path + "/"
            for pin, bits in pins.items():
                if isinstance(pin, int):
                    pin = child.port_order[pin]
                outer_bits = _resolve(module, bits)
                inner_bits = _signal_bits(child, pin)
                for outer_bit, inner_bit in zip(reversed(outer_bits), reversed(inner_bits)):
                    outer_net = _scoped(prefix, outer_bit)
                    if outer_net:
                        union.join(outer_net, inner + inner_bit)
            expand(child, inner)

    top_module = modules[top]
    expand(top_module, "")
    for port in top_module.port_order:
        direction = top_module.directions.get(port, "inout")
        for bit in _signal_bits(top_module, port):
            design.ports[bit] = (direction, union.find(bit))
    for path, cell_pins in raw_pins.items():
        design.pins[path] = {pin: union.find(net) if net else None for pin, net in cell_pins.items()}
    return design


# DEF
def _def_name(text):
    return text.replace("\\", "")


def read_def(path):
    design = Design()
    section = None
    statement = []
    with open_text(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN":
                    design.top = words[1]
                elif words[0] in ("COMPONENTS", "NETS", "PINS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            _def_statement(design, section, statement)
            statement = []
    return design


def _def_statement(design, section, words):
    if words[0] != "-":
        return
    if section == "COMPONENTS":
        name = _def_name(words[1])
        design.cells[name] = words[2]
        design.pins.setdefault(name, {})
    elif section == "PINS":
        port = _def_name(words[1])
        direction = "inout"
        net = None
        for index, word in enumerate(words):
            if word == "DIRECTION":
                direction = words[index + 1].lower()
            elif word == "NET":
                net = _def_name(words[index + 1])
        design.ports[port] = (direction, net)
    elif section == "NETS":
        net = _def_name(words[1])
        index = 2
        while index < len(words) and words[index] == "(":
            owner = _def_name(words[index + 1])
            pin = words[index + 2]
            if owner != "PIN":
                design.pins.setdefault(owner, {})[pin] = net
            index += 4
