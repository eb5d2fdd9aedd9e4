# ============================================================================
# netlist.py                 Gate netlist and Liberty pin reader
# ============================================================================

import gzip
import re


class NetlistError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

CELL = re.compile(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{')
PIN = re.compile(r'\b(?:pin|bus)\s*\(\s*"?([\w$\[\]:]+)"?\s*\)\s*\{')
DIRECTION = re.compile(r'\bdirection\s*:\s*"?(\w+)"?')
STATE = re.compile(r'\b(?:ff|latch|ff_bank|latch_bank|statetable)\s*\(|clock_gating_integrated_cell')
MACRO = re.compile(r'\bis_macro_cell\s*:\s*"?true')


def read_liberty(paths, wanted):
    """Pin directions and kind (logic, register, macro) of the wanted cells."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        starts = [(match.start(), match.group(1)) for match in CELL.finditer(text)]
        for index, (start, name) in enumerate(starts):
            if name not in wanted or name in cells:
                continue
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            pins = {}
            marks = list(PIN.finditer(body))
            for number, mark in enumerate(marks):
                stop = marks[number + 1].start() if number + 1 < len(marks) else len(body)
                direction = DIRECTION.search(body, mark.end(), stop)
                if direction:
                    pins[mark.group(1)] = direction.group(1)
            if MACRO.search(body):
                kind = "macro"
            elif STATE.search(body):
                kind = "register"
            else:
                kind = "logic"
            cells[name] = {"pins": pins, "kind": kind}
    return cells


# ----------------------------------------------------------------------------
# Structural Verilog
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)|(\d+)|(\S)")


def tokens(text):
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, symbol = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("number", int(number))
        else:
            yield ("symbol", symbol)


def constant_width(text):
    size = text.split("'")[0]
    return int(size) if size else 32


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.range = {}
        self.instances = []
        self.aliases = []

    def bits(self, name, select=None):
        """Bit names of a net or port, most significant first."""
        if select is None:
            if name not in self.range:
                return [name]
            high, low = self.range[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        high, low = select
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def width(self, name):
        if name not in self.range:
            return 1
        high, low = self.range[name]
        return abs(high - low) + 1


class Parser:
    def __init__(self, text):
        self.stream = list(tokens(text))
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.stream[index] if index < len(self.stream) else ("end", None)

    def take(self, kind=None, value=None):
        token = self.peek()
        if token[0] == "end" or (kind and token[0] != kind) or (value is not None and token[1] != value):
            raise NetlistError(f"expected {value or kind}, found {token[1]!r} at token {self.position}")
        self.position += 1
        return token

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            if self.peek() == ("name", "module"):
                module = self.module()
                found[module.name] = module
            else:
                self.position += 1
        return found

    def module(self):
        self.take("name", "module")
        module = Module(self.take("name")[1])
        if self.peek() == ("symbol", "("):
            self.take()
            while self.peek() != ("symbol", ")"):
                token = self.take()
                if token[0] == "name":
                    module.ports.append(token[1])
            self.take()
        self.take("symbol", ";")
        while True:
            token = self.peek()
            if token == ("name", "endmodule"):
                self.take()
                return module
            if token[0] == "name" and token[1] in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
                self.declaration(module)
            elif token == ("name", "assign"):
                self.take()
                left = self.expression(module)
                self.take("symbol", "=")
                right = self.expression(module)
                self.take("symbol", ";")
                if len(left) != len(right):
                    raise NetlistError(f"assign of {len(right)} bits to {len(left)} in {module.name}")
                module.aliases.extend(zip(left, right))
            elif token[0] == "name":
                self.instance(module)
            else:
                raise NetlistError(f"unexpected {token[1]!r} in {module.name}")

    def declaration(self, module):
        kind = self.take()[1]
        select = None
        if self.peek() == ("symbol", "["):
            select = self.range()
        while True:
            name = self.take("name")[1]
            if select is not None:
                module.range[name] = select
            if kind in ("input", "output", "inout"):
                module.direction[name] = kind
            if self.peek() == ("symbol", ","):
                self.take()
                continue
            self.take("symbol", ";")
            return

    def range(self):
        self.take("symbol", "[")
        high = self.take("number")[1]
        low = high
        if self.peek() == ("symbol", ":"):
            self.take()
            low = self.take("number")[1]
        self.take("symbol", "]")
        return high, low

    def expression(self, module):
        token = self.peek()
        if token == ("symbol", "{"):
            self.take()
            if self.peek()[0] == "number" and self.peek(1) == ("symbol", "{"):
                count = self.take()[1]
                inner = self.expression(module)
                self.take("symbol", "}")
                return inner * count
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek() == ("symbol", ","):
                    self.take()
                    continue
                self.take("symbol", "}")
                return bits
        if token[0] == "const":
            self.take()
            return ["'const"] * constant_width(token[1])
        if token[0] == "number":
            self.take()
            return ["'const"] * 32
        name = self.take("name")[1]
        if self.peek() == ("symbol", "["):
            return module.bits(name, self.range())
        return module.bits(name)

    def instance(self, module):
        cell = self.take("name")[1]
        if self.peek() == ("symbol", "#"):
            self.take()
            self.skip_group()
        name = self.take("name")[1]
        self.take("symbol", "(")
        pins = {}
        while self.peek() != ("symbol", ")"):
            self.take("symbol", ".")
            pin = self.take("name")[1]
            self.take("symbol", "(")
            pins[pin] = self.expression(module) if self.peek() != ("symbol", ")") else []
            self.take("symbol", ")")
            if self.peek() == ("symbol", ","):
                self.take()
        self.take("symbol", ")")
        self.take("symbol", ";")
        module.instances.append((cell, name, pins))

    def skip_group(self):
        self.take("symbol", "(")
        depth = 1
        while depth:
            symbol = self.take()
            if symbol == ("symbol", "("):
                depth += 1
            elif symbol == ("symbol", ")"):
                depth -= 1


def read_modules(path):
    with open(path) as stream:
        return Parser(stream.read()).modules()


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

class Graph:
    """Bit-level drivers and loads of one flat module."""

    def __init__(self, module, cells, blocks, logic_blocks=None):
        self.module = module
        logic_blocks = logic_blocks or {}
        self.parent = {}
        for left, right in module.aliases:
            self.join(left, right)
        self.driver = {}
        self.loads = {}
        self.instances = {}
        self.outputs = {}
        self.inputs = {}
        unknown = set()
        for cell, name, pins in module.instances:
            if cell in blocks:
                kind, directions, widths = "block", blocks[cell].direction, blocks[cell]
            elif cell in logic_blocks:
                # A kept combinational module passes every input to every output
                kind, directions, widths = "logic", logic_blocks[cell].direction, logic_blocks[cell]
            elif cell in cells:
                kind, directions, widths = cells[cell]["kind"], cells[cell]["pins"], None
            else:
                unknown.add(cell)
                continue
            self.instances[name] = (cell, kind)
            outputs, inputs = [], []
            for pin, bits in pins.items():
                direction = directions.get(pin)
                if direction is None:
                    raise NetlistError(f"{cell} has no pin {pin} (instance {name})")
                count = len(bits)
                for position, bit in enumerate(bits):
                    index = count - 1 - position
                    if widths is not None:
                        low = min(widths.range[pin]) if pin in widths.range else 0
                        label = f"{pin}[{index + low}]" if pin in widths.range else pin
                    else:
                        label = f"{pin}[{index}]" if count > 1 else pin
                    net = self.find(bit)
                    if direction == "output":
                        outputs.append((label, net))
                        if net != "'const":
                            self.driver[net] = (name, label)
                    else:
                        inputs.append((label, net))
                        self.loads.setdefault(net, []).append((name, label))
            self.outputs[name] = outputs
            self.inputs[name] = inputs
        if unknown:
            raise NetlistError(f"no Liberty or block for {', '.join(sorted(unknown)[:5])}")
        self.ports_in = set()
        self.ports_out = {}
        for port, direction in module.direction.items():
            for bit in module.bits(port):
                net = self.find(bit)
                if direction == "input":
                    self.ports_in.add(net)
                    self.driver.setdefault(net, ("port", bit))
                else:
                    self.ports_out.setdefault(net, []).append(bit)

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, left, right):
        if left == "'const" or right == "'const":
            return
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right

    def net(self, instance, label):
        for pin, net in self.outputs.get(instance, []) + self.inputs.get(instance, []):
            if pin == label:
                return net
        raise NetlistError(f"{instance} has no pin {label}")

    def fanout(self, net):
        """Endpoints reached through logic: (instance, pin) or ("port", bit)."""
        found, seen, stack = [], set(), [net]
        while stack:
            current = stack.pop()
            if current in seen or current == "'const":
                continue
            seen.add(current)
            for bit in self.ports_out.get(current, []):
                found.append(("port", bit))
            for instance, pin in self.loads.get(current, []):
                if self.instances[instance][1] == "logic":
                    stack.extend(out for _, out in self.outputs[instance])
                else:
                    found.append((instance, pin))
        return found

    def fanin(self, net):
        """Startpoints reached backward through logic."""
        found, seen, stack = [], set(), [net]
        while stack:
            current = stack.pop()
            if current in seen or current == "'const":
                continue
            seen.add(current)
            source = self.driver.get(current)
            if source is None:
                found.append(("undriven", current))
            elif source[0] == "port":
                found.append(source)
            elif self.instances[source[0]][1] == "logic":
                if not self.inputs[source[0]]:
                    found.append(("constant", source[0]))
                stack.extend(into for _, into in self.inputs[source[0]])
            else:
                found.append(source)
        return found

    def kind(self, instance):
        return self.instances[instance][1] if instance in self.instances else instance
