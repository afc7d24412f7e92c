# Structural Verilog netlist reader

import re

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.=\#])
  | (?P<other>\S)
""", re.X)

SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
CONSTANT_BITS = {"0": "1'b0", "1": "1'b1", "x": "1'bx", "z": "1'bz", "?": "1'bz"}


class NetlistError(Exception):
    pass


class Instance:
    __slots__ = ("master", "name", "pins")

    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.nets = {}
        self.instances = []
        self.assigns = []

    def bits(self, net):
        if net in self.ranges:
            msb, lsb = self.ranges[net]
            step = -1 if msb >= lsb else 1
            return [f"{net}[{index}]" for index in range(msb, lsb + step, step)]
        return [net]

    def declare(self, name, bounds=None):
        self.nets.setdefault(name)
        if bounds:
            self.ranges[name] = bounds


def strip(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:] if SIMPLE_NAME.match(value[1:]) else value
            kind = "name"
        yield kind, value


def constant_bits(text):
    match = re.match(r"(\d*)'[sS]?([bBoOdDhH])(.*)", text)
    if not match:
        value = int(text)
        return [CONSTANT_BITS[bit] for bit in format(value, "032b")]
    width = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        bits = list(format(int(digits), "b"))
    else:
        bits = []
        for digit in digits:
            if digit in "xz?":
                bits.extend(digit * per_digit)
            else:
                bits.extend(format(int(digit, 16), f"0{per_digit}b"))
    bits = ["0"] * max(0, width - len(bits)) + bits
    return [CONSTANT_BITS[bit] for bit in bits[-width:]]


class Parser:
    def __init__(self, text, path):
        self.items = list(tokens(strip(text)))
        self.position = 0
        self.path = path

    def peek(self):
        return self.items[self.position][1] if self.position < len(self.items) else None

    def take(self, expected=None):
        if self.position >= len(self.items):
            raise NetlistError(f"{self.path}: unexpected end of file")
        value = self.items[self.position][1]
        if expected is not None and value != expected:
            context = " ".join(item[1] for item in self.items[max(0, self.position - 8):self.position + 4])
            raise NetlistError(f"{self.path}: expected '{expected}', found '{value}' near: {context}")
        self.position += 1
        return value

    def modules(self):
        found = []
        while self.peek() is not None:
            word = self.take()
            if word == "module":
                found.append(self.module())
            elif word in ("`timescale", "timescale"):
                continue
        return found

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def declaration(self, module, kind):
        if self.peek() in ("wire", "reg", "logic"):
            self.take()
        bounds = self.range() if self.peek() == "[" else None
        while True:
            name = self.take()
            module.nets.setdefault(name)
            if bounds:
                module.ranges[name] = bounds
            if kind != "wire":
                module.directions[name] = kind
            if self.peek() == ",":
                self.take()
                if self.peek() in ("input", "output", "inout"):
                    return
                continue
            if self.peek() in (")", ";"):
                return
            raise NetlistError(f"{self.path}: cannot read the declaration of {name} in {module.name}")

    def module(self):
        module = Module(self.take(), self.path)
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                word = self.take()
                if word in ("input", "output", "inout"):
                    start = len(module.directions)
                    self.declaration(module, word)
                    module.ports.extend(list(module.directions)[start:])
                    continue
                if word != ",":
                    module.ports.append(word)
            self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire", "reg", "logic", "tri", "supply0", "supply1"):
                self.declaration(module, "wire" if word not in ("input", "output", "inout") else word)
                self.take(";")
            elif word == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    right = (["1'b0"] * len(left) + right)[-len(left):]
                module.assigns.append((left, right))
            elif word in ("parameter", "localparam", "defparam", "specify", "always", "initial", "function",
                          "task", "generate", "always_ff", "always_comb", "always_latch"):
                raise NetlistError(f"{self.path}: '{word}' is not expected in a gate netlist ({module.name})")
            else:
                self.instance(module, word)

    def instance(self, module, master):
        if self.peek() == "#":
            self.take("#")
            self.skip_group()
        name = self.take()
        pins = {}
        self.take("(")
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            if self.peek() != ".":
                raise NetlistError(f"{self.path}: {master} {name} in {module.name} is connected by position")
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append(Instance(master, name, pins))

    def skip_group(self):
        depth = 0
        while True:
            word = self.take()
            if word == "(":
                depth += 1
            elif word == ")":
                depth -= 1
                if depth == 0:
                    return

    def expression(self, module):
        word = self.take()
        if word == "{":
            if self.items[self.position][0] == "number" and self.items[self.position + 1][1] == "{":
                count = int(self.take())
                self.take("{")
                inner = self.expression(module)
                self.take("}")
                self.take("}")
                return inner * count
            bits = self.expression(module)
            while self.peek() == ",":
                self.take()
                bits = bits + self.expression(module)
            self.take("}")
            return bits
        if re.match(r"\d", word):
            return constant_bits(word)
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{word}[{index}]" for index in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{word}[{msb}]"]
        return module.bits(word)


def read(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for module in Parser(text, path).modules():
            if module.name in modules:
                raise NetlistError(f"module {module.name} is defined in {modules[module.name].path} and in {path}")
            modules[module.name] = module
    return modules


# Writing

def name_text(name):
    return name + " " if name.startswith("\\") else name


def bit_text(module, bit):
    match = re.match(r"(.*)\[(\d+)\]$", bit)
    if match and match.group(1) in module.ranges:
        return f"{name_text(match.group(1))}[{match.group(2)}]"
    if bit.startswith("1'b"):
        return bit
    if not bit.startswith("\\") and not SIMPLE_NAME.match(bit):
        return "\\" + bit + " "
    return name_text(bit)


def expression_text(module, bits):
    if len(bits) == 1:
        return bit_text(module, bits[0])
    return "{ " + ", ".join(bit_text(module, bit) for bit in bits) + " }"


def write(module, handle):
    handle.write(f"module {module.name}({', '.join(module.ports)});\n")
    for name in module.nets:
        bounds = module.ranges.get(name)
        text = f"[{bounds[0]}:{bounds[1]}] " if bounds else ""
        direction = module.directions.get(name)
        if direction:
            handle.write(f"  {direction} {text}{name_text(name)};\n")
        handle.write(f"  wire {text}{name_text(name)};\n")
    for left, right in module.assigns:
        handle.write(f"  assign {expression_text(module, left)} = {expression_text(module, right)};\n")
    for instance in module.instances:
        pins = ",\n".join(f"    .{pin}({expression_text(module, bits) if bits else ''})"
                           for pin, bits in instance.pins.items())
        handle.write(f"  {instance.master} {name_text(instance.name)} (\n{pins}\n  );\n")
    handle.write("endmodule\n")
