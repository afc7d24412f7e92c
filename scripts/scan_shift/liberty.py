# Liberty cell reader and simulation models

import glob
import gzip
import os
import re

LIB_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}():;,]|[^\s{}():;,"]+', re.S)
VT_TAGS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}


class LibertyError(Exception):
    pass


class Group:
    __slots__ = ("kind", "args", "attributes", "groups")

    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    text = text.strip()
    if text.startswith('"') and text.endswith('"'):
        text = text[1:-1]
    return text.replace("\\\n", " ").strip()


def parse_group(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    items = LIB_TOKEN.findall(re.sub(r"\\\n", " ", text))
    position = 0

    def group_body(group):
        nonlocal position
        while position < len(items):
            word = items[position]
            position += 1
            if word == "}":
                return
            if word == ";":
                continue
            following = items[position] if position < len(items) else None
            if following == ":":
                group.attributes[word] = unquote(items[position + 1])
                position += 2
            elif following == "(":
                position += 1
                args = []
                while items[position] != ")":
                    if items[position] != ",":
                        args.append(unquote(items[position]))
                    position += 1
                position += 1
                if position < len(items) and items[position] == "{":
                    position += 1
                    child = Group(word, args)
                    group_body(child)
                    group.groups.append(child)
                else:
                    group.attributes.setdefault(word, args)
            else:
                raise LibertyError(f"cannot read Liberty near '{word} {following}'")

    root = Group("root", [])
    group_body(root)
    if not root.groups:
        raise LibertyError("no group in Liberty text")
    return root.groups[0]


# Boolean functions

def parse_function(text):
    items = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&|+^()]", text)
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def expression():
        node = product()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, product())
        return node

    def product():
        node = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def exclusive():
        node = unary()
        while peek() == "^":
            take()
            node = ("xor", node, unary())
        return node

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        node = primary()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def primary():
        word = take()
        if word == "(":
            node = expression()
            if take() != ")":
                raise LibertyError(f"unbalanced function '{text}'")
            return node
        if word in ("0", "1"):
            return ("const", int(word))
        if re.match(r"[A-Za-z_]", word):
            return ("var", word)
        raise LibertyError(f"cannot read function '{text}'")

    node = expression()
    if position != len(items):
        raise LibertyError(f"cannot read function '{text}'")
    return node


def to_verilog(node, names):
    kind = node[0]
    if kind == "const":
        return f"1'b{node[1]}"
    if kind == "var":
        if node[1] not in names:
            raise LibertyError(f"function names {node[1]}, which is no pin or state")
        return names[node[1]]
    if kind == "not":
        return f"~{to_verilog(node[1], names)}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({to_verilog(node[1], names)} {operator} {to_verilog(node[2], names)})"


def evaluate(node, values):
    kind = node[0]
    if kind == "const":
        return node[1]
    if kind == "var":
        return values[node[1]]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def variables(node):
    if node[0] == "var":
        return {node[1]}
    if node[0] == "const":
        return set()
    return set().union(*(variables(child) for child in node[1:]))


# Cells

class Cell:
    def __init__(self, group, types, source):
        self.name = group.args[0]
        self.source = source
        self.pins = {}
        self.widths = {}
        self.power_pins = [pg.args[0] for pg in group.find("pg_pin")]
        for pin in group.find("pin"):
            for name in pin.args:
                self.pins[name] = pin.attributes
        for bus in group.find("bus"):
            bus_type = types.get(bus.attributes.get("bus_type"))
            if bus_type is None:
                raise LibertyError(f"{self.name}: bus {bus.args[0]} has an unknown type")
            self.pins[bus.args[0]] = bus.attributes
            self.widths[bus.args[0]] = bus_type
        self.flops = [(ff.args, ff.attributes) for ff in group.find("ff")]
        self.latches = [(latch.args, latch.attributes) for latch in group.find("latch")]
        self.has_statetable = bool(group.find("statetable"))
        self.clock_gate = group.attributes.get("clock_gating_integrated_cell")
        self.functions = {}
        for name, attributes in self.pins.items():
            if "function" in attributes:
                self.functions[name] = parse_function(attributes["function"])

    def direction(self, pin):
        return self.pins[pin].get("direction")

    def inputs(self):
        return [name for name in self.pins if self.direction(name) == "input"]

    def outputs(self):
        return [name for name in self.pins if self.direction(name) in ("output", "inout")]

    def state_names(self):
        names = []
        for args, _ in self.flops + self.latches:
            names.extend(args)
        return names

    def is_sequential(self):
        return bool(self.flops or self.latches or self.clock_gate or self.has_statetable)

    def buffer_polarity(self, pin):
        """0 for a buffer, 1 for an inverter, None otherwise, seen from output pin"""
        if self.is_sequential() or pin not in self.functions or len(self.inputs()) != 1:
            return None
        node = self.functions[pin]
        source = self.inputs()[0]
        if variables(node) != {source}:
            return None
        low = evaluate(node, {source: 0})
        high = evaluate(node, {source: 1})
        if (low, high) == (0, 1):
            return 0
        if (low, high) == (1, 0):
            return 1
        return None

    def scan_polarity(self, pin, scan_in="SI", scan_enable="SE"):
        """With scan_enable high, 0 if pin follows scan_in after a clock edge, 1 if it inverts it"""
        if len(self.flops) != 1 or scan_in not in self.pins or scan_enable not in self.pins:
            return None
        (state, state_inverse), attributes = self.flops[0]
        next_state = parse_function(attributes["next_state"])
        if pin not in self.functions:
            return None
        output = self.functions[pin]
        seen = set()
        for data_values in range(1 << len(self.inputs())):
            values = {name: (data_values >> index) & 1 for index, name in enumerate(self.inputs())}
            values[scan_enable] = 1
            stored = evaluate(next_state, values)
            values[state] = stored
            values[state_inverse] = 1 - stored
            seen.add(evaluate(output, values) ^ values[scan_in])
        return seen.pop() if len(seen) == 1 else None


def read_types(text):
    types = {}
    for match in re.finditer(r"type\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\}", text, re.S):
        body = match.group(2)
        start = re.search(r"bit_from\s*:\s*(\d+)", body)
        end = re.search(r"bit_to\s*:\s*(\d+)", body)
        if start and end:
            types[match.group(1)] = (int(start.group(1)), int(end.group(1)))
    return types


CELL_START = re.compile(r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", re.M)


def cell_blocks(text, names):
    blocks = {}
    for match in CELL_START.finditer(text):
        if match.group(1) not in names:
            continue
        depth = 0
        for index in range(match.end() - 1, len(text)):
            character = text[index]
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
                if depth == 0:
                    blocks[match.group(1)] = text[match.start():index + 1]
                    break
        else:
            raise LibertyError(f"cell {match.group(1)} is not closed")
    return blocks


def library_files(directory, corner):
    files = {}
    for path in sorted(glob.glob(os.path.join(directory, "*.lib")) + glob.glob(os.path.join(directory, "*.lib.gz"))):
        base = os.path.basename(path)
        match = re.match(r"asap7sc7p5t_\w+?_(LVT|RVT|SLVT|SRAM)_(FF|SS|TT)_", base)
        if match:
            if match.group(2) == corner and "FAKE" not in base:
                files.setdefault(match.group(1), []).append(path)
        else:
            files.setdefault("macro", []).append(path)
    return files


def load_cells(names, directory, corner="TT", report=print):
    """Cells by name; names that no library holds are left out"""
    files = library_files(directory, corner)
    wanted = {}
    for name in names:
        match = re.search(r"_ASAP7_75t_(\w+)$", name)
        wanted.setdefault(VT_TAGS.get(match.group(1)) if match else "macro", set()).add(name)
    cells = {}
    for tag, group_names in sorted(wanted.items(), key=lambda item: str(item[0])):
        paths = files.get(tag, [])
        if tag == "macro":
            paths = [path for path in paths if os.path.basename(path).split(".")[0] in group_names]
        for path in paths:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                text = handle.read()
            types = read_types(text[:200000]) if tag == "macro" else {}
            blocks = cell_blocks(text, group_names - set(cells))
            for name, block in blocks.items():
                cells[name] = Cell(parse_group(block), types, path)
            if blocks:
                report(f"read {len(blocks)} cells from {os.path.basename(path)}")
    return cells


# Verilog models

def write_model(cell, used_pins, handle, delay):
    power = [pin for pin in sorted(used_pins) if pin not in cell.pins]
    for pin in power:
        if pin not in cell.power_pins:
            raise LibertyError(f"the netlist connects {cell.name}.{pin}, which the Liberty does not have")
    ports = [pin for pin in cell.pins if cell.direction(pin) != "internal"] + power
    handle.write(f"module {cell.name} ({', '.join(ports)});\n")
    for pin in ports:
        direction = cell.direction(pin) if pin in cell.pins else "input"
        direction = "inout" if direction == "inout" else direction
        if direction not in ("input", "output", "inout"):
            raise LibertyError(f"{cell.name}.{pin} has direction {direction}")
        width = cell.widths.get(pin)
        bounds = f"[{width[0]}:{width[1]}] " if width else ""
        handle.write(f"  {direction} {bounds}{pin};\n")

    names = {pin: pin for pin in cell.pins}
    states = cell.state_names()
    for state in states:
        names[state] = f"state_{state}"

    # Clock gates
    if cell.clock_gate:
        if cell.clock_gate not in ("latch_posedge_precontrol", "latch_posedge_postcontrol", "latch_posedge"):
            raise LibertyError(f"{cell.name}: clock gate style {cell.clock_gate} has no model")
        role = {}
        for pin, attributes in cell.pins.items():
            for key in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"):
                if attributes.get(key) == "true":
                    role[key] = pin
        clock = role.get("clock_gate_clock_pin", "CLK")
        enable = role.get("clock_gate_enable_pin")
        test = role.get("clock_gate_test_pin", [pin for pin in cell.inputs() if pin not in (clock, enable)][0])
        output = role.get("clock_gate_out_pin", cell.outputs()[0])
        if enable is None:
            raise LibertyError(f"{cell.name}: no clock_gate_enable_pin")
        handle.write("  reg enable_latched;\n")
        if cell.clock_gate == "latch_posedge_postcontrol":
            handle.write(f"  always @* if (!{clock}) enable_latched = {enable};\n")
            handle.write(f"  assign {output} = {clock} & (enable_latched | {test});\n")
        else:
            handle.write(f"  always @* if (!{clock}) enable_latched = {enable} | {test};\n")
            handle.write(f"  assign {output} = {clock} & enable_latched;\n")
        handle.write("endmodule\n\n")
        return
    if cell.has_statetable:
        raise LibertyError(f"{cell.name}: a statetable outside a clock gate has no model")

    # Flops and latches
    for (state, inverse), attributes in cell.flops:
        clock = to_verilog(parse_function(attributes["clocked_on"]), names)
        next_state = to_verilog(parse_function(attributes["next_state"]), names)
        handle.write(f"  reg state_{state};\n  wire state_{inverse} = ~state_{state};\n")
        handle.write(f"  wire clock_event_{state} = {clock};\n")
        clear = attributes.get("clear")
        preset = attributes.get("preset")
        events = [f"posedge clock_event_{state}"]
        body = f"state_{state} <= #{delay} {next_state};"
        if preset:
            handle.write(f"  wire preset_{state} = {to_verilog(parse_function(preset), names)};\n")
            events.append(f"posedge preset_{state}")
            body = f"if (preset_{state}) state_{state} <= #{delay} 1'b1; else {body}"
        if clear:
            handle.write(f"  wire clear_{state} = {to_verilog(parse_function(clear), names)};\n")
            events.append(f"posedge clear_{state}")
            body = f"if (clear_{state}) state_{state} <= #{delay} 1'b0; else {body}"
        handle.write(f"  always @({' or '.join(events)}) {body}\n")
    for (state, inverse), attributes in cell.latches:
        enable = to_verilog(parse_function(attributes["enable"]), names)
        data = to_verilog(parse_function(attributes["data_in"]), names)
        handle.write(f"  reg state_{state};\n  wire state_{inverse} = ~state_{state};\n")
        handle.write(f"  always @* if ({enable}) state_{state} <= #{delay} {data};\n")

    # Outputs
    for pin in cell.outputs():
        if pin in cell.functions:
            handle.write(f"  assign {pin} = {to_verilog(cell.functions[pin], names)};\n")
        elif cell.is_sequential() or not re.search(r"_ASAP7_75t_", cell.name):
            continue
        else:
            raise LibertyError(f"{cell.name}.{pin} has no function")
    handle.write("endmodule\n\n")
