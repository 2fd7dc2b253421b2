# Netlist and cell model reader

import re


class NetlistError(Exception):
    pass


TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<symbol>[()\[\]{}:;,.=#])
""", re.VERBOSE | re.DOTALL)

DIRECTIONS = ("input", "output", "inout")


def tokenize(text, path):
    tokens = []
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 40]}'")
        kind = match.lastgroup
        if kind not in ("space", "comment", "attribute"):
            tokens.append((kind, match.group(), position))
        position = match.end()
    return tokens


def constant_bits(text):
    size, _, rest = text.partition("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "").lower()
    width = int(size) if size else 32
    if base == "b":
        bits = list(digits)
    elif base == "h":
        bits = []
        for digit in digits:
            if digit in "xz?":
                bits += [digit] * 4
            else:
                bits += list(format(int(digit, 16), "04b"))
    elif base == "o":
        bits = []
        for digit in digits:
            bits += [digit] * 3 if digit in "xz?" else list(format(int(digit, 8), "03b"))
    else:
        bits = list(format(int(digits), "b"))
    bits = ["0"] * max(0, width - len(bits)) + bits
    return ["1'b" + bit for bit in bits[-width:]]


def bit_name(net, index):
    return net if index is None else f"{net}[{index}]"


def display(net):
    return net[1:] if net.startswith("\\") else net


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}       # port -> (direction, msb, lsb)
        self.vectors = {}     # net -> (msb, lsb)
        self.instances = {}   # instance -> (cell, {pin bit: net bit})
        self.assigns = []     # (left bit, right bit)
        self.body = ""

    def range_bits(self, net, msb, lsb):
        step = -1 if msb >= lsb else 1
        return [bit_name(net, index) for index in range(msb, lsb + step, step)]

    def net_bits(self, net):
        if net in self.vectors:
            msb, lsb = self.vectors[net]
            return self.range_bits(net, msb, lsb)
        return [net]

    def port_bits(self, port):
        direction, msb, lsb = self.ports[port]
        if msb is None:
            return [port]
        return self.range_bits(port, msb, lsb)


class Parser:
    def __init__(self, tokens, path, text):
        self.tokens = tokens
        self.index = 0
        self.path = path
        self.text = text

    def error(self, message):
        if self.index < len(self.tokens):
            position = self.tokens[self.index][2]
        else:
            position = len(self.text)
        line = self.text.count("\n", 0, position) + 1
        raise NetlistError(f"{self.path}:{line}: {message}")

    def peek(self, offset=0):
        if self.index + offset < len(self.tokens):
            return self.tokens[self.index + offset][1]
        return None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            self.error("unexpected end of file")
        kind, value, _ = self.tokens[self.index]
        if expected is not None and value != expected:
            self.error(f"expected '{expected}', found '{value}'")
        self.index += 1
        return value

    def take_name(self):
        kind, value, _ = self.tokens[self.index]
        if kind not in ("name", "escaped"):
            self.error(f"expected a name, found '{value}'")
        self.index += 1
        return value

    def take_number(self):
        value = self.take()
        if not value.isdigit():
            self.error(f"expected a number, found '{value}'")
        return int(value)

    def take_range(self):
        if self.peek() != "[":
            return None, None
        self.take("[")
        msb = self.take_number()
        self.take(":")
        lsb = self.take_number()
        self.take("]")
        return msb, lsb

    def modules(self):
        found = []
        while self.index < len(self.tokens):
            word = self.take()
            if word != "module":
                self.error(f"expected 'module', found '{word}'")
            found.append(self.module())
        return found

    def module(self):
        module = Module(self.take_name())
        self.take("(")
        while self.peek() != ")":
            module.port_order.append(self.take_name())
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while True:
            word = self.peek()
            if word == "endmodule":
                self.take()
                break
            if word in DIRECTIONS:
                self.declaration(module, self.take())
            elif word in ("wire", "tri", "supply0", "supply1"):
                self.declaration(module, self.take())
            elif word == "assign":
                self.take()
                self.assign(module)
            else:
                self.instance(module)
        for port in module.port_order:
            if port not in module.ports:
                self.error(f"port {port} of {module.name} has no direction")
        return module

    def declaration(self, module, kind):
        if self.peek() in ("wire", "reg"):
            self.take()
        msb, lsb = self.take_range()
        while True:
            name = self.take_name()
            if msb is not None:
                module.vectors[name] = (msb, lsb)
            if kind in DIRECTIONS:
                module.ports[name] = (kind, msb, lsb)
            elif kind in ("supply0", "supply1"):
                for bit in module.net_bits(name):
                    module.assigns.append((bit, "1'b0" if kind == "supply0" else "1'b1"))
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            break

    def expression(self, module):
        word = self.peek()
        if word == "{":
            self.take("{")
            bits = []
            while True:
                if self.peek(1) == "{" and self.peek().isdigit():
                    self.error("replication is not supported")
                bits += self.expression(module)
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        kind = self.tokens[self.index][0]
        if kind == "constant":
            return constant_bits(self.take())
        if kind not in ("name", "escaped"):
            self.error(f"cannot read the expression at '{word}'")
        net = self.take_name()
        if self.peek() == "[":
            self.take("[")
            msb = self.take_number()
            if self.peek() == ":":
                self.take(":")
                lsb = self.take_number()
                self.take("]")
                return module.range_bits(net, msb, lsb)
            self.take("]")
            return [bit_name(net, msb)]
        return module.net_bits(net)

    def assign(self, module):
        left = self.expression(module)
        self.take("=")
        right = self.expression(module)
        self.take(";")
        if len(left) != len(right):
            self.error(f"assign of {len(right)} bits to {len(left)} bits")
        module.assigns += list(zip(left, right))

    def instance(self, module):
        cell = self.take_name()
        if self.peek() == "#":
            self.error(f"parameters on an instance of {cell} are not supported")
        name = self.take_name()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take_name()
            self.take("(")
            bits = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            pins[pin] = bits
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in module.instances:
            self.error(f"instance {name} appears twice")
        module.instances[name] = (cell, pins)


def read_netlist(path):
    text = open(path).read()
    parser = Parser(tokenize(text, path), path, text)
    return parser.modules()


# Cell model ports and bodies

MODEL = re.compile(r"^\s*module\s+(\w+)\s*(?:\((.*?)\))?\s*;(.*?)^\s*endmodule", re.MULTILINE | re.DOTALL)
MODEL_PORT = re.compile(r"^\s*(input|output|inout)\s+(?:reg\s+|wire\s+|logic\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.MULTILINE)


def read_models(path):
    text = re.sub(r"//[^\n]*", "", open(path).read())
    models = {}
    for match in MODEL.finditer(text):
        module = Module(match.group(1))
        module.port_order = [port.strip() for port in (match.group(2) or "").split(",") if port.strip()]
        module.body = match.group(3)
        for port in MODEL_PORT.finditer(module.body):
            direction, msb, lsb, names = port.groups()
            for name in names.split(","):
                name = name.strip()
                if msb is None:
                    module.ports[name] = (direction, None, None)
                else:
                    module.ports[name] = (direction, int(msb), int(lsb))
                    module.vectors[name] = (int(msb), int(lsb))
        missing = [port for port in module.port_order if port not in module.ports]
        if missing:
            raise NetlistError(f"{path}: ports of {module.name} without a direction: {missing}")
        models[module.name] = module
    return models
