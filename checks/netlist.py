"""Reader of the structural Verilog that the layout tools write, and of Liberty cell functions."""

import gzip
import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bdhoBDHO][0-9a-fA-FxXzZ_]+|\d+|\[|\]|[(){},.;:=]")
KEYWORDS = {"input", "output", "inout", "wire", "assign", "endmodule"}


def _name(token):
    return token[1:] if token.startswith("\\") else token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.assigns = []

    def bits(self, port):
        """Bit names of a port, most significant first."""
        width = self.widths.get(port)
        if width is None:
            return [port]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{port}[{i}]" for i in range(high, low + step, step)]


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


def _tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return TOKEN.findall(text)


def _signal(tokens, i):
    """One signal reference starting at tokens[i]: a list of bit names and the next index."""
    token = tokens[i]
    if token == "{":
        bits = []
        i += 1
        while tokens[i] != "}":
            part, i = _signal(tokens, i)
            bits.extend(part)
            if tokens[i] == ",":
                i += 1
        return bits, i + 1
    if token == ")":
        return [], i
    if re.match(r"\d+'", token):
        base = token.split("'")[1][0].lower()
        digits = token.split("'")[1][1:].replace("_", "")
        width = int(token.split("'")[0])
        value = int(digits, {"b": 2, "d": 10, "h": 16, "o": 8}[base])
        return [f"1'b{(value >> k) & 1}" for k in range(width - 1, -1, -1)], i + 1
    name = _name(token)
    i += 1
    if i < len(tokens) and tokens[i] == "[" and not token.startswith("\\"):
        index = tokens[i + 1]
        if tokens[i + 2] == ":":
            high, low = int(index), int(tokens[i + 3])
            step = -1 if high >= low else 1
            return [f"{name}[{k}]" for k in range(high, low + step, step)], i + 5
        return [f"{name}[{index}]"], i + 3
    return [name], i


def read_verilog(paths):
    """Modules of one or more netlists, by name."""
    modules = {}
    for path in paths:
        with open(path) as source:
            tokens = _tokens(source.read())
        i = 0
        module = None
        while i < len(tokens):
            token = tokens[i]
            if token == "module":
                module = Module(_name(tokens[i + 1]))
                modules[module.name] = module
                i += 2
                while tokens[i] != ";":
                    if tokens[i] not in "(),":
                        module.ports.append(_name(tokens[i]))
                    i += 1
                i += 1
            elif token == "endmodule":
                module = None
                i += 1
            elif token in ("input", "output", "inout", "wire"):
                i += 1
                width = None
                if tokens[i] == "[":
                    width = (int(tokens[i + 1]), int(tokens[i + 3]))
                    i += 5
                while tokens[i] != ";":
                    if tokens[i] != ",":
                        name = _name(tokens[i])
                        if token != "wire":
                            module.directions[name] = token
                        if width:
                            module.widths[name] = width
                    i += 1
                i += 1
            elif token == "assign":
                left, i = _signal(tokens, i + 1)
                right, i = _signal(tokens, i + 1)
                module.assigns.extend(zip(left, right))
                i += 1
            else:
                instance = Instance(_name(token), _name(tokens[i + 1]))
                module.instances.append(instance)
                i += 3
                while tokens[i] != ";":
                    if tokens[i] == ".":
                        pin = _name(tokens[i + 1])
                        bits, i = _signal(tokens, i + 3)
                        instance.pins[pin] = bits
                        i += 1
                    else:
                        i += 1
                i += 1
    return modules


def liberty_cells(paths):
    """Cells of Liberty files: pins with direction and function, flops, latches and clock gates."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as source:
            text = source.read()
        text = re.sub(r"\\\n", " ", text)
        depth = 0
        cell = None
        group = None
        for line in text.split("\n"):
            stripped = line.strip()
            match = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{", stripped)
            if match:
                kind, arguments = match.group(1), match.group(2).strip().strip('"')
                if kind == "cell" and depth == 1:
                    cell = {"name": arguments, "pins": {}, "ff": None, "latch": None, "gate": None}
                    cells[arguments] = cell
                elif cell is not None and depth == 2 and kind in ("pin", "ff", "latch", "statetable"):
                    group = (kind, arguments)
                    if kind == "pin":
                        cell["pins"].setdefault(arguments, {})
                    elif kind in ("ff", "latch"):
                        cell[kind] = {"states": [name.strip() for name in arguments.split(",")]}
            match = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", stripped)
            if match and cell is not None:
                key, value = match.group(1), match.group(2).strip()
                if depth == 2 and key == "clock_gating_integrated_cell":
                    cell["gate"] = value
                elif depth == 3 and group:
                    kind, arguments = group
                    if kind == "pin" and key in ("direction", "function", "state_function",
                                                 "clock_gate_clock_pin", "clock_gate_enable_pin",
                                                 "clock_gate_test_pin", "clock_gate_out_pin"):
                        cell["pins"][arguments][key] = value
                    elif kind in ("ff", "latch"):
                        cell[kind][key] = value
            depth += line.count("{") - line.count("}")
            if depth <= 1:
                cell = None
            if depth <= 2:
                group = None
    return cells


def verilog_expression(function):
    """A Liberty function as a Verilog expression."""
    if re.search(r"['()]\s*'|\w'", function):
        raise ValueError(f"postfix inversion is not handled: {function}")
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"(?<![\w'])([01])(?![\w'])", r"1'b\1", text)
    return text
