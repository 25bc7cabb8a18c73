# Structural netlist reader

import re

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)|(\d+)|(\S)")
SIMPLE = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
CONSTANT = re.compile(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_?]+)$")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Bit names of a declared net or port, most significant first."""
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, word, constant, number, symbol = match.groups()
        if escaped is not None:
            # An escaped name made of plain characters is the plain name.
            yield ("name", escaped if SIMPLE.match(escaped) else "\\" + escaped)
        elif word is not None:
            yield ("name", word)
        elif constant is not None:
            yield ("constant", constant)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("symbol", symbol)


class Parser:
    def __init__(self, text):
        self.stream = list(tokens(text))
        self.position = 0
        self.modules = {}

    def peek(self):
        return self.stream[self.position] if self.position < len(self.stream) else ("end", "")

    def take(self, value=None):
        token = self.peek()
        if token[0] == "end":
            raise ValueError("netlist ends early")
        if value is not None and token[1] != value:
            raise ValueError(f"expected '{value}', found '{token[1]}' at token {self.position}")
        self.position += 1
        return token[1]

    def parse(self):
        while self.peek()[0] != "end":
            if self.take() == "module":
                self.module()
        return self.modules

    def module(self):
        module = Module(self.take())
        self.modules[module.name] = module
        if self.peek()[1] == "#":
            self.skip_parenthesis_after("#")
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                word = self.take()
                if word != ",":
                    module.ports.append(word)
            self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module, word)
            elif word == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            elif word in ("reg", "parameter", "localparam", "specify", "initial", "always", "defparam"):
                raise ValueError(f"module {module.name}: '{word}' is not structural")
            else:
                self.instance(module, word)

    def skip_parenthesis_after(self, symbol):
        self.take(symbol)
        self.take("(")
        depth = 1
        while depth:
            word = self.take()
            depth += {"(": 1, ")": -1}.get(word, 0)

    def declaration(self, module, kind):
        declared_range = None
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take())
            self.take(":")
            low = int(self.take())
            self.take("]")
            declared_range = (high, low)
        while True:
            name = self.take()
            if declared_range is not None:
                module.ranges[name] = declared_range
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            word = self.take()
            if word == ";":
                return
            if word != ",":
                raise ValueError(f"module {module.name}: bad declaration near '{name}'")

    def instance(self, module, master):
        if self.peek()[1] == "#":
            self.skip_parenthesis_after("#")
        instance = Instance(master, self.take())
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            instance.pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(instance)

    def expression(self, module):
        """Bits of an expression, most significant first. Constants read as '0', '1', 'x' or 'z'."""
        kind, word = self.peek()
        if word == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if kind == "constant":
            self.take()
            return constant_bits(word)
        if kind == "number":
            self.take()
            return list(format(int(word), "032b"))
        name = self.take()
        if self.peek()[1] != "[":
            return module.bits(name)
        self.take("[")
        high = int(self.take())
        if self.peek()[1] == ":":
            self.take(":")
            low = int(self.take())
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        self.take("]")
        return [f"{name}[{high}]"]


def constant_bits(text):
    width, base, digits = CONSTANT.match(text).groups()
    digits = digits.replace("_", "").lower()
    per_digit = {"b": 1, "o": 3, "h": 4, "d": 0}[base.lower()]
    if per_digit == 0:
        bits = list(format(int(digits), "b"))
    else:
        bits = []
        for digit in digits:
            if digit in "xz?":
                bits.extend(("z" if digit == "?" else digit) * per_digit)
            else:
                bits.extend(format(int(digit, 16), f"0{per_digit}b"))
    width = int(width) if width else len(bits)
    bits = bits[-width:] if len(bits) >= width else [bits[0] if bits[0] in "xz" else "0"] * (width - len(bits)) + bits
    return bits


def read(path):
    with open(path) as handle:
        return Parser(handle.read()).parse()


class Connectivity:
    """Nets of one module, with assigned nets joined."""

    def __init__(self, module):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            for a, b in zip(left, right):
                self.join(a, b)
        self.pins = {}
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                if len(bits) == 1:
                    self.pins.setdefault(self.find(bits[0]), []).append((instance, pin))
                else:
                    for offset, bit in enumerate(bits):
                        name = f"{pin}[{len(bits) - 1 - offset}]" if instance.master not in BLOCK_PORTS \
                            else BLOCK_PORTS[instance.master][pin][offset]
                        self.pins.setdefault(self.find(bit), []).append((instance, name))
        self.ports = {}
        for port in module.ports:
            for bit in module.bits(port):
                self.ports.setdefault(self.find(bit), []).append(bit)

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[a] = b

    def net_of(self, instance, pin):
        """Net of an instance pin, where a bus pin is named like scan_in[3]."""
        if pin in instance.pins:
            bits = instance.pins[pin]
            return self.find(bits[0]) if len(bits) == 1 else None
        match = re.match(r"(.*)\[(\d+)\]$", pin)
        if match and match.group(1) in instance.pins:
            names = BLOCK_PORTS.get(instance.master, {}).get(match.group(1))
            bits = instance.pins[match.group(1)]
            if names is not None and pin in names:
                return self.find(bits[names.index(pin)])
            index = len(bits) - 1 - int(match.group(2))
            return self.find(bits[index]) if 0 <= index < len(bits) else None
        return None


# Bit names of the bus ports of blocks read alongside, filled by register_block
BLOCK_PORTS = {}


def register_block(module):
    BLOCK_PORTS[module.name] = {port: module.bits(port) for port in module.ports if port in module.ranges}
