#!/usr/bin/env python3
"""Registers whose fan-in cone differs between two synthesized netlists, and
the new cones that the routed database must take."""

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

PATTERN_BITS = 4096


def tcl_word(text):
    return "{" + text + "}"


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth:
                brace = re.compile(r"[{}]").search(text, position)
                depth += 1 if brace.group() == "{" else -1
                position = brace.end()
            body = text[start:position]
            sequential = re.search(r"\b(ff|latch|statetable|ff_bank|latch_bank)\s*\(|clock_gating_integrated_cell", body) is not None
            pins = {}
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                block = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", block)
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", block.split("timing")[0])
                pins[pin.group(2)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            cells[name] = {"sequential": sequential, "pins": pins}
    return cells


def python_function(expression):
    expression = expression.replace("!", "~").replace("*", " & ").replace("+", " | ")
    return compile(expression.strip(), "<liberty>", "eval")


def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*)\bendmodule", text, re.S)
    top, statements = body.group(1), body.group(3)
    ports = {}
    instances = {}
    aliases = {}
    token = r"(\\\S+\s|[\w$.\[\]]+)"
    for statement in statements.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"(input|output|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
        if declaration:
            kind = declaration.group(1)
            if kind == "wire":
                continue
            for name in declaration.group(5).split(","):
                name = name.strip()
                if declaration.group(2):
                    high, low = int(declaration.group(3)), int(declaration.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = kind
                else:
                    ports[name] = kind
            continue
        alias = re.match(r"assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|[^\s;]+)\s*$", statement)
        if alias:
            aliases[alias.group(1).strip().lstrip("\\")] = alias.group(2).strip().lstrip("\\")
            continue
        if statement.startswith("assign"):
            raise SystemExit(f"{path}: cannot read statement: {statement[:80]}")
        head = re.match(r"(\w+)\s+" + token + r"\s*\((.*)\)\s*$", statement, re.S)
        if not head:
            raise SystemExit(f"{path}: cannot read statement: {statement[:120]}")
        master, name, connections = head.group(1), head.group(2).strip().lstrip("\\"), head.group(3)
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", connections):
            value = pin.group(2).strip()
            if value.startswith("{"):
                bits = [bit.strip().lstrip("\\") for bit in value[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin.group(1)}[{index}]"] = bit
            elif value:
                pins[pin.group(1)] = value.lstrip("\\")
        instances[name] = (master, pins)
    return top, ports, instances, aliases


class Design:
    """Combinational evaluation of one netlist over named leaves."""

    def __init__(self, path, cells):
        self.top, self.ports, self.instances, self.aliases = read_netlist(path)
        self.cells = cells
        self.driver = {}
        self.endpoints = {}
        self.leaves = {}
        for name, (master, pins) in self.instances.items():
            cell = cells.get(master)
            if cell is None:
                raise SystemExit(f"{path}: no Liberty cell for {master} ({name})")
            combinational = not cell["sequential"] and master.find("RM_IHPSG13") < 0
            if not any(direction == "output" for direction, _ in cell["pins"].values()):
                continue
            for pin, net in pins.items():
                base_pin = pin.split("[")[0]
                if base_pin not in cell["pins"]:
                    raise SystemExit(f"{path}: {master} has no pin {base_pin}")
                direction = cell["pins"][base_pin][0]
                if direction == "output":
                    if net in self.driver:
                        raise SystemExit(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                    if not combinational:
                        self.leaves[net] = f"reg {name} {pin}"
                elif not combinational:
                    self.endpoints[f"{name}/{pin}"] = net
        for port, kind in self.ports.items():
            if kind == "input":
                self.leaves[port] = f"port {port}"
            else:
                self.endpoints[port] = self.aliases.get(port, port)
        for net in self.aliases:
            if net not in self.ports:
                raise SystemExit(f"{path}: assign to {net}, which is not a port")
        self.values = {}

    def leaf_value(self, label):
        digest = hashlib.sha256(label.encode()).digest()
        value = 0
        counter = 0
        while value.bit_length() < PATTERN_BITS - 64:
            digest = hashlib.sha256(digest + bytes([counter % 256])).digest()
            value = (value << 256) | int.from_bytes(digest, "big")
            counter += 1
        return value & ((1 << PATTERN_BITS) - 1)

    def evaluate(self, net):
        if net in self.values:
            return self.values[net]
        mask = (1 << PATTERN_BITS) - 1
        order = [net]
        waiting = set()
        while order:
            current = order[-1]
            if current in self.values:
                order.pop()
                continue
            if current in self.leaves:
                self.values[current] = self.leaf_value(self.leaves[current])
                order.pop()
                continue
            if current not in self.driver:
                raise SystemExit(f"net {current} has no driver")
            name, pin = self.driver[current]
            master, pins = self.instances[name]
            function = self.cells[master]["pins"][pin][1]
            if function is None:
                raise SystemExit(f"{master} output {pin} has no function")
            inputs = {p: n for p, n in pins.items() if self.cells[master]["pins"][p.split("[")[0]][0] == "input"}
            pending = [n for n in inputs.values() if n not in self.values]
            if pending:
                if current in waiting:
                    raise SystemExit(f"net {current} lies on a combinational loop")
                waiting.add(current)
                order.extend(pending)
                continue
            scope = {p: self.values[n] for p, n in inputs.items()}
            if function.strip() in ("0", "1"):
                value = mask if function.strip() == "1" else 0
            else:
                value = eval(python_function(function), {}, scope) & mask
            self.values[current] = value
            order.pop()
        return self.values[net]


def is_buffer(cells, master):
    pins = cells[master]["pins"]
    inputs = [name for name, (direction, _) in pins.items() if direction == "input"]
    functions = [function for direction, function in pins.values() if direction == "output"]
    return len(inputs) == 1 and functions == [inputs[0]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="base synthesized netlist")
    parser.add_argument("--new", required=True, help="patched synthesized netlist")
    parser.add_argument("--layout", required=True, help="netlist of the routed base database")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--inverter", default="sg13g2_inv_1")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--json", help="the new cones for the spare mapping")
    args = parser.parse_args()

    cells = read_liberty(args.lib)
    base = Design(args.base, cells)
    new = Design(args.new, cells)
    layout = Design(args.layout, cells)
    mask = (1 << PATTERN_BITS) - 1

    # endpoints by name
    if set(base.endpoints) != set(new.endpoints):
        only_base = sorted(set(base.endpoints) - set(new.endpoints))
        only_new = sorted(set(new.endpoints) - set(base.endpoints))
        raise SystemExit(f"endpoints differ: base only {only_base[:5]}, new only {only_new[:5]}")
    # The layout may have dropped a register that nothing reads (one that
    # feeds only an assertion); no new cone may read it.
    layout_leaves = set(layout.leaves.values())
    base_leaves = set(base.leaves.values())
    dropped = set()
    for label in new.leaves.values():
        if label not in layout_leaves:
            if label not in base_leaves:
                raise SystemExit(f"leaf {label} of the patched netlist is not in the layout")
            dropped.add(label)

    changed = []
    for endpoint in sorted(new.endpoints):
        if base.evaluate(base.endpoints[endpoint]) != new.evaluate(new.endpoints[endpoint]):
            changed.append(endpoint)
    if not changed:
        raise SystemExit("no register changes its function")
    for endpoint in changed:
        name = endpoint.split("/")[0]
        master = new.instances.get(name, (None,))[0]
        if "/" not in endpoint or not cells[master]["sequential"] or not endpoint.endswith("/D"):
            raise SystemExit(f"changed endpoint {endpoint} is not the data input of a register")
        if name not in layout.instances:
            raise SystemExit(f"changed register {name} is not in the layout")

    # Nets of the layout by their value over the patterns. A new gate whose
    # output equals a layout net, or its inverse, takes that net, so that only
    # logic that the layout lacks is copied. Buffers, tie cells and spare
    # cells are passed over.
    existing = {}
    copies = {}
    for net, label in layout.leaves.items():
        existing.setdefault(layout.evaluate(net), label)
        copies.setdefault(layout.evaluate(net), []).append(label)
    for net, (name, pin) in sorted(layout.driver.items()):
        master = layout.instances[name][0]
        if net in layout.leaves or name.startswith("spare_"):
            continue
        if not any(direction == "input" for direction, _ in cells[master]["pins"].values()):
            continue
        copies.setdefault(layout.evaluate(net), []).append(f"cell {name} {pin}")
        if not is_buffer(cells, master):
            existing.setdefault(layout.evaluate(net), f"cell {name} {pin}")

    gates = []
    copied = {}
    reused = set()

    def add_gate(key, master, pin, inputs):
        if key not in copied:
            copied[key] = len(gates)
            gates.append((key, master, pin, inputs))
        return f"new {copied[key]}"

    def source(net):
        if net in new.leaves:
            return new.leaves[net]
        value = new.evaluate(net)
        if value in existing:
            reused.add(existing[value])
            return existing[value]
        if value == 0 or value == mask:
            return f"const {1 if value else 0}"
        inverse = ~value & mask
        if inverse in existing:
            reused.add(existing[inverse])
            return add_gate(("inverse", existing[inverse]), args.inverter, "Y", [("A", existing[inverse])])
        name, pin = new.driver[net]
        key = ("copy", name)
        if key not in copied:
            master, pins = new.instances[name]
            inputs = []
            for input_pin, input_net in sorted(pins.items()):
                if cells[master]["pins"][input_pin.split("[")[0]][0] == "input":
                    inputs.append((input_pin, source(input_net)))
            add_gate(key, master, pin, inputs)
        return f"new {copied[key]}"

    endpoint_sources = []
    for endpoint in changed:
        register = endpoint.split("/")[0]
        endpoint_sources.append((register, source(new.endpoints[endpoint])))

    read = {label for _, _, _, inputs in gates for _, label in inputs} | {label for _, label in endpoint_sources}
    if read & dropped:
        raise SystemExit(f"a new cone reads {sorted(read & dropped)[0]}, which the layout dropped")

    # registers that each new gate feeds, for its place and lane
    feeds = {index: set() for index in range(len(gates))}
    for register, label in endpoint_sources:
        todo = [label]
        while todo:
            label = todo.pop()
            if not label.startswith("new "):
                continue
            index = int(label.split()[1])
            if register in feeds[index]:
                continue
            feeds[index].add(register)
            todo.extend(source_label for _, source_label in gates[index][3])

    lines = ["set eco_registers {"]
    for register, label in endpoint_sources:
        lines.append(f"  {{{tcl_word(register)} {tcl_word(label)}}}")
    lines.append("}")
    lines.append("set eco_gates {")
    for index, (key, master, pin, inputs) in enumerate(gates):
        pin_list = " ".join(f"{{{input_pin} {tcl_word(label)}}}" for input_pin, label in inputs)
        feed_list = " ".join(tcl_word(register) for register in sorted(feeds[index]))
        lines.append(f"  {{{index} {master} {pin} {{{pin_list}}} {{{feed_list}}}}}")
    lines.append("}")
    Path(args.out).write_text("\n".join(lines) + "\n")

    # the same for the spare mapping, with every layout net that carries the
    # value of each existing source (buffered copies included)
    if args.json:
        values = {}
        for value, label in existing.items():
            values[label] = value
        used = {label for _, _, _, inputs in gates for _, label in inputs if not label.startswith(("new ", "const "))}
        used |= {label for _, label in endpoint_sources if not label.startswith(("new ", "const "))}
        Path(args.json).write_text(json.dumps({
            "registers": endpoint_sources,
            "gates": [{"index": index, "master": master, "pin": pin, "inputs": inputs,
                       "feeds": sorted(feeds[index])}
                      for index, (key, master, pin, inputs) in enumerate(gates)],
            "copies": {label: copies[values[label]] if label in values else [label] for label in sorted(used)},
        }, indent=1) + "\n")

    masters = {}
    for _, master, _, _ in gates:
        masters[master] = masters.get(master, 0) + 1
    inverters = sum(1 for key, _, _, _ in gates if key[0] == "inverse")
    report = [
        f"base netlist       {args.base}",
        f"patched netlist    {args.new}",
        f"layout netlist     {args.layout}",
        f"patterns           {PATTERN_BITS}",
        f"endpoints          {len(new.endpoints)}",
        f"changed registers  {len(changed)}",
        f"new gates          {len(gates)} ({inverters} inverters of existing nets)",
        f"existing nets used {len(reused)}",
        f"dropped registers  {len(dropped)} ({', '.join(sorted(dropped)) or 'none'}), read by no new cone",
    ]
    for master in sorted(masters):
        report.append(f"  {master:22s} {masters[master]}")
    summary = len(report)
    report.append("changed registers:")
    report.extend(f"  {endpoint}" for endpoint in changed)
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report[:summary]))


if __name__ == "__main__":
    sys.exit(main())
