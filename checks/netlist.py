"""Reader of flat gate-level Verilog, enough for scan tracing."""

import re
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


def statements(text):
    statement = []
    for token in tokens(text):
        if token == ";":
            yield statement
            statement = []
        elif token == "endmodule":
            yield statement + ["endmodule"]
            statement = []
        else:
            statement.append(token)


def expression(items, position, module):
    """Bits of the expression at items[position], most significant first."""
    token = items[position]
    if token == "{":
        bits = []
        position += 1
        while items[position] != "}":
            more, position = expression(items, position, module)
            bits.extend(more)
            if items[position] == ",":
                position += 1
        return bits, position + 1
    if "'" in token:
        width, value = token.split("'")
        value = value[1:].replace("_", "")
        base = {"b": 2, "h": 16, "d": 10}[token.split("'")[1][0].lower()]
        number = int(value, base) if not re.search(r"[xXzZ]", value) else 0
        return [f"1'b{(number >> i) & 1}" for i in reversed(range(int(width)))], position + 1
    if position + 1 < len(items) and items[position + 1] == "[":
        high = int(items[position + 2])
        if items[position + 3] == ":":
            low = int(items[position + 4])
            step = -1 if high >= low else 1
            return [f"{token}[{i}]" for i in range(high, low + step, step)], position + 6
        return [f"{token}[{high}]"], position + 4
    return module.bits(token), position + 1


def read(path):
    modules = {}
    module = None
    for statement in statements(Path(path).read_text()):
        if not statement:
            continue
        if statement[0] == "module":
            module = Module(statement[1])
            module.ports = [t for t in statement[2:] if t not in "(),"]
            modules[module.name] = module
            statement = []
        if statement and statement[-1] == "endmodule":
            statement = statement[:-1]
        if module is None or not statement:
            continue
        keyword = statement[0]
        if keyword in ("input", "output", "inout", "wire"):
            rest = statement[1:]
            if rest and rest[0] == "[":
                module_range = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            else:
                module_range = None
            for name in (t for t in rest if t != ","):
                if module_range:
                    module.ranges[name] = module_range
                if keyword != "wire":
                    module.directions[name] = keyword
        elif keyword == "assign":
            target, position = expression(statement, 1, module)
            source, _ = expression(statement, position + 1, module)
            module.assigns.extend(zip(target, source))
        elif len(statement) > 2 and statement[2] == "(":
            master, name = statement[0], statement[1]
            pins = {}
            position = 3
            while position < len(statement) and statement[position] == ".":
                pin = statement[position + 1]
                if statement[position + 3] == ")":
                    bits, position = [], position + 4
                else:
                    bits, position = expression(statement, position + 3, module)
                    position += 1
                pins[pin] = bits
                if statement[position] == ",":
                    position += 1
            module.instances[name] = (master, pins)
    return modules
