"""Where a level's power goes, from one sign-off run: the power check's
figures and instance table, its activity and the layout's netlist."""

import argparse
import collections
import csv
import itertools
import json
import os
import re
import sys

# units by instance prefix
UNITS = {
    "ldpc_dec": [
        (r"g_lane\[\d+\]\.", "lanes"),
        (r"u_shift_(fwd|inv)\.", "shifters"),
        (r"u_layer\.", "layer control"),
        (r"u_write\.", "write control"),
        (r"u_check_ctrl\.", "row-state control"),
        (r"u_load\.", "loader"),
        (r"u_unload\.", "unloader"),
        (r"u_stop\.", "stop check"),
        (r"u_(ctrl|dec_gate)\.", "codeword control"),
        (r"u_(post\d|check)\.", "SRAM wrappers"),
    ],
    "bukoba_rx": [
        (r"u_fe_rx\.", "fe_rx"),
        (r"u_llr_fifo\.", "LLR FIFO"),
        (r"u_deint\.", "deinterleaver"),
        (r"u_deal\.", "dealer"),
        (r"u_collect\.", "collector"),
        (r"u_apb\.", "APB"),
        (r"u_(cfg|stat)_sync\.", "APB crossings"),
        (r"u_rst_\w+\.", "reset synchronizers"),
    ],
}
GLUE = "level glue"

FLOP = re.compile(r"sg13g2_s?df\w*")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+")
BUFFER = re.compile(r"sg13g2_(buf|inv|clkbuf|clkinv)_\d+")
TIE = re.compile(r"sg13g2_tie(hi|lo)")
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antenna)\w*|sg13g2_tap\w*")

# The activity is printed to six figures and the analysis computes in single
# precision, so a reproduction off by more than this did not follow its method.
ESTIMATE_TOLERANCE = 1e-3

# A counted run must be the activity's own: its end and every SRAM clock
# pin's edges agree with the activity within this share.
EDGE_TOLERANCE = 5e-3

# On an ungated clock with every condition on one net, an enable's share of
# edges and its share of time differ only by the part cycles before the first
# edge and after the last, so the counted and the shared-net power may differ
# by two edges of the costliest state that the run counts, and by the six
# figures of the activity.
AGREEMENT_EDGES = 2
AGREEMENT_PRINT = 1e-5

INSTANCE = re.compile(r"^\s*(?P<cell>[A-Za-z_][\w$]*)\s+(?P<name>\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((?P<body>.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(?P<pin>\w+)\s*\((?P<net>[^()]*)\)")
ACTIVITY = re.compile(r'^set "::so::activity\((?P<pin>.+)\)" \{(?P<rate>\S+) (?P<duty>\S+)\}$')


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def read_netlist(path):
    """Instances with their pins and nets; buses are split bit by bit."""
    text = open(path).read()
    start = text.find(");", text.find("module "))
    instances = {}
    for match in INSTANCE.finditer(text, start + 2):
        cell = match.group("cell")
        if cell in ("module", "endmodule", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for connection in CONNECTION.finditer(match.group("body")):
            net = connection.group("net").strip()
            if not net:
                continue
            if net.startswith("{"):
                bits = [clean(bit) for bit in net.strip("{}").split(",")]
                width = len(bits)
                for index, bit in enumerate(bits):
                    pins[f"{connection.group('pin')}[{width - 1 - index}]"] = bit
            else:
                pins[connection.group("pin")] = clean(net)
        instances[clean(match.group("name"))] = (cell, pins)
    if not instances:
        fail(f"{path}: no instances read")
    return instances


def read_activity(path):
    activity = {}
    lines = open(path).read().splitlines()
    applier = next((index for index, line in enumerate(lines) if line.startswith("foreach ")), None)
    if applier is None or "set_power_pin_activity" not in lines[applier]:
        fail(f"{path}: the activity is not applied to pins")
    for line in lines[:applier]:
        match = ACTIVITY.match(line)
        if not match:
            fail(f"{path}: unparsed line {line[:80]}")
        activity[match.group("pin").replace("\\", "")] = (float(match.group("rate")), float(match.group("duty")))
    return activity


def liberty_cell(text, cell):
    start = text.find(f'cell ("{cell}")')
    if start < 0:
        start = text.find(f"cell ({cell})")
    if start < 0:
        fail(f"no cell {cell} in the Liberty file")
    end = text.find("\n  cell", start + 10)
    return text[start:end]


def clock_pin_energy(text, cell, slew_index=1):
    """Energy of one clock cycle on a flop's clock pin, in joules, averaged
    over the functional (SCE low) states at the table's second slew."""
    body = liberty_cell(text, cell)
    start = body.find("pin (CLK)")
    if start < 0:
        fail(f"{cell}: no CLK pin in the Liberty file")
    end = body.find("\n      pin (", start + 10)
    pin = body[start:end if end > 0 else len(body)]
    states = re.findall(r'internal_power \(\) \{\s*when : "(?P<when>[^"]*)";(?P<tables>.*?)\n      \}', pin, re.S)
    energies = []
    for when, tables in states:
        if "!SCE" not in when:
            continue
        cycle = 0.0
        for edge in ("rise_power", "fall_power"):
            table = re.search(edge + r" \([^)]*\) \{(.*?)\}", tables, re.S)
            if not table:
                continue
            values = [float(value) for value in re.findall(r"-?[0-9.]+(?:e-?\d+)?", table.group(1).split("values")[-1])]
            cycle += values[min(slew_index, len(values) - 1)]
        energies.append(cycle)
    if not energies:
        fail(f"{cell}: no functional clock-pin power in the Liberty file")
    return sum(energies) / len(energies) * 1e-12


def macro_port_energy(text, clock_pin):
    """Read and write energy a clock edge of one SRAM port, in joules."""
    start = text.find(f"pin({clock_pin})")
    if start < 0:
        fail(f"no pin {clock_pin} in the SRAM's Liberty view")
    block = text[start:text.find("\n    pin(", start + 10) if text.find("\n    pin(", start + 10) > 0 else len(text)]
    port = clock_pin[0]
    energies = {}
    for when, value in re.findall(r'when : "([^"]*)";\s*rise_power\([^)]*\)\{\s*values \(([0-9.]+)\)', block):
        terms = set(when.replace(" ", "").split("&"))
        energies[frozenset(terms)] = float(value) * 1e-12
    read = energies.get(frozenset({f"{port}_MEN", f"!{port}_WEN", f"{port}_REN"}))
    write = energies.get(frozenset({f"{port}_MEN", f"{port}_WEN", f"!{port}_REN"}))
    if read is None or write is None:
        fail(f"{clock_pin}: read or write energy not found in the SRAM's Liberty view")
    return read, write


def parse_liberty(text, path):
    """Groups of a Liberty file as (type, args, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", lambda comment: "\n" * comment.group().count("\n") or " ", text, flags=re.S)
    text = text.replace("\\\n", "\n")
    name_pattern = re.compile(r"[A-Za-z_][\w.]*")
    position = 0

    def where():
        return f"{path}: line {text.count(chr(10), 0, position) + 1}"

    def closing(start):
        depth, quoted = 0, False
        for index in range(start, len(text)):
            char = text[index]
            if char == '"':
                quoted = not quoted
            elif not quoted and char == "(":
                depth += 1
            elif not quoted and char == ")":
                depth -= 1
                if depth == 0:
                    return index
        fail(f"{where()}: unclosed parenthesis")

    def body(kind, args):
        nonlocal position
        attributes, children = {}, []
        while True:
            while position < len(text) and (text[position].isspace() or text[position] == ";"):
                position += 1
            if position >= len(text):
                if kind is None:
                    return (kind, args, attributes, children)
                fail(f"{where()}: group {kind} ({args}) is not closed")
            if text[position] == "}":
                position += 1
                return (kind, args, attributes, children)
            match = name_pattern.match(text, position)
            if not match:
                fail(f"{where()}: unparsed Liberty text {text[position:position + 40]!r}")
            name = match.group()
            position = match.end()
            while position < len(text) and text[position] in " \t":
                position += 1
            if position >= len(text):
                fail(f"{where()}: unparsed Liberty text after {name}")
            if text[position] == ":":
                end = position + 1
                quoted = False
                while end < len(text) and (quoted or text[end] not in ";\n}"):
                    if text[end] == '"':
                        quoted = not quoted
                    end += 1
                attributes[name] = text[position + 1:end].strip().strip('"')
                position = end
            elif text[position] == "(":
                end = closing(position)
                inner = text[position + 1:end].strip()
                position = end + 1
                while position < len(text) and text[position].isspace():
                    position += 1
                if position < len(text) and text[position] == "{":
                    position += 1
                    children.append(body(name, inner))
                else:
                    attributes[name] = inner
            else:
                fail(f"{where()}: unparsed Liberty text after {name}")

    return body(None, "")


def expand_pins(args):
    names = []
    for name in args.split(","):
        name = name.strip().strip('"')
        bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
        if bus:
            high, low = int(bus.group(2)), int(bus.group(3))
            step = 1 if high >= low else -1
            names += [f"{bus.group(1)}[{bit}]" for bit in range(low, high + step, step)]
        else:
            names.append(name)
    return names


def scalar_energy(group, path, pin):
    values = group[2].get("values")
    if "index_1" in group[2] or values is None:
        fail(f"{path}: {pin}: {group[0]} is not a scalar table; the estimate reads scalar tables only")
    numbers = re.findall(r"-?[0-9.]+(?:[eE][-+]?\d+)?", values)
    if len(numbers) != 1:
        fail(f"{path}: {pin}: {group[0]} is not a scalar table; the estimate reads scalar tables only")
    return float(numbers[0])


def sram_internal_power(path, cell):
    """Per pin of one SRAM cell, its internal power groups as (condition,
    energy a transition in joules), rise and fall averaged as the power
    analysis averages them; and the cell's clock pins."""
    library = parse_liberty(open(path).read(), path)
    top = [child for child in library[3] if child[0] == "library"]
    if len(top) != 1:
        fail(f"{path}: no library group")
    units = top[0][2]
    capacitance = re.fullmatch(r"\s*([0-9.]+)\s*,\s*(ff|pf)\s*", units.get("capacitive_load_unit", ""), re.I)
    voltage = re.fullmatch(r"([0-9.]+)(m?V)", units.get("voltage_unit", ""))
    if not capacitance or not voltage:
        fail(f"{path}: no capacitive_load_unit or voltage_unit")
    volts = float(voltage.group(1)) * (1e-3 if voltage.group(2) == "mV" else 1.0)
    scale = float(capacitance.group(1)) * {"ff": 1e-15, "pf": 1e-12}[capacitance.group(2).lower()] * volts ** 2
    cells = [child for child in top[0][3] if child[0] == "cell" and child[1].strip('"') == cell]
    if len(cells) != 1:
        fail(f"{path}: cell {cell} found {len(cells)} times")
    pins = collections.defaultdict(list)
    clocks = set()

    def read_pin(group):
        if group[2].get("clock", "").lower() == "true":
            clocks.update(expand_pins(group[1]))
        for child in group[3]:
            if child[0] != "internal_power":
                continue
            energy = sum(scalar_energy(table, path, group[1]) for table in child[3]
                         if table[0] in ("rise_power", "fall_power")) / 2.0 * scale
            when = child[2].get("when")
            for name in expand_pins(group[1]):
                pins[name].append((when, energy))

    for child in cells[0][3]:
        if child[0] == "internal_power":
            fail(f"{path}: {cell} has internal power outside its pins")
        if child[0] == "pin":
            read_pin(child)
        elif child[0] == "bus":
            if any(grandchild[0] == "internal_power" for grandchild in child[3]):
                fail(f"{path}: bus {child[1]} has internal power outside its pins")
            for grandchild in child[3]:
                if grandchild[0] == "pin":
                    read_pin(grandchild)
    if not pins:
        fail(f"{path}: {cell} has no internal power")
    return pins, clocks


def read_sram_states(path):
    """Rising edges of each SRAM clock pin by the state of its enables, from a
    simulation log of the counting monitor, keyed by the instance below the
    bench's dut."""
    states = {}
    ends = set()
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"states: {error}")
    for line in lines:
        if not line.startswith("sram_states "):
            continue
        words = line.split()
        scope = words[1].rsplit(".", 1)[0] if len(words) > 1 else ""
        if ".dut." not in f".{scope}.":
            fail(f"states: {path}: no dut in the scope of {line[:100]}")
        instance = f".{scope}".split(".dut.", 1)[1]
        if len(words) == 4 and words[2] == "end_ns":
            try:
                ends.add(float(words[3]))
            except ValueError:
                fail(f"states: {path}: unparsed line {line[:100]}")
            continue
        if len(words) != 6 or not re.fullmatch(r"\d+", words[5]):
            fail(f"states: {path}: unparsed line {line[:100]}")
        clock, pins, state, count = words[2], words[3].split(","), words[4], int(words[5])
        entry = states.setdefault(instance, {}).setdefault(clock, {"pins": pins, "edges": {}, "unknown": 0})
        if entry["pins"] != pins:
            fail(f"states: {path}: {instance}.{clock} counted on {pins} and on {entry['pins']}")
        if state == "unknown":
            entry["unknown"] += count
        elif re.fullmatch(r"[01]+", state) and len(state) == len(pins):
            if state in entry["edges"]:
                fail(f"states: {path}: {instance}.{clock} state {state} counted twice")
            entry["edges"][state] = count
        else:
            fail(f"states: {path}: unparsed line {line[:100]}")
    if not states:
        fail(f"states: {path}: no SRAM states counted")
    if len(ends) != 1:
        fail(f"states: {path}: the monitors end at {sorted(ends) or 'no time'}")
    return states, ends.pop()


def parse_condition(text):
    """A Liberty when-condition as a tree; fails on anything else."""
    tokens = re.findall(r"\w+(?:\[\d+\])?|[!'&*|+^()]|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        node = both()
        while peek() in ("|", "+"):
            take()
            node = ("or", node, both())
        return node

    def both():
        node = exclusive()
        while peek() in ("&", "*") or (peek() is not None and (peek() in ("!", "(") or re.fullmatch(r"\w+(\[\d+\])?", peek()))):
            if peek() in ("&", "*"):
                take()
            node = ("and", node, exclusive())
        return node

    def exclusive():
        node = negation()
        while peek() == "^":
            take()
            node = ("xor", node, negation())
        return node

    def negation():
        if peek() == "!":
            take()
            return ("not", negation())
        node = primary()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def primary():
        token = take() if peek() is not None else None
        if token == "(":
            node = either()
            if peek() != ")":
                fail(f"unparsed when-condition {text!r}")
            take()
            return node
        if token in ("0", "1"):
            return ("constant", int(token))
        if token is not None and re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", token):
            return ("pin", token)
        fail(f"unparsed when-condition {text!r}")

    if not tokens:
        fail(f"unparsed when-condition {text!r}")
    tree = either()
    if position != len(tokens):
        fail(f"unparsed when-condition {text!r}")
    return tree


def condition_pins(tree):
    if tree[0] == "pin":
        return {tree[1]}
    if tree[0] == "constant":
        return set()
    return set().union(*(condition_pins(branch) for branch in tree[1:]))


def independent_duty(tree, duty):
    """The probability as the power analysis takes it, every operand apart."""
    kind = tree[0]
    if kind == "pin":
        return duty[tree[1]]
    if kind == "constant":
        return float(tree[1])
    if kind == "not":
        return 1.0 - independent_duty(tree[1], duty)
    left, right = independent_duty(tree[1], duty), independent_duty(tree[2], duty)
    if kind == "and":
        return left * right
    if kind == "or":
        return 1.0 - (1.0 - left) * (1.0 - right)
    return left * (1.0 - right) + right * (1.0 - left)


def holds(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "constant":
        return bool(tree[1])
    if kind == "not":
        return not holds(tree[1], values)
    left, right = holds(tree[1], values), holds(tree[2], values)
    return {"and": left and right, "or": left or right, "xor": left != right}[kind]


def occurring_duty(tree, signal, net_duty):
    """The probability with the pins of one net taken as one signal and tied
    pins at their constant; distinct nets are still taken apart."""
    pins = sorted(condition_pins(tree))
    nets = sorted({signal[pin] for pin in pins if not isinstance(signal[pin], int)})
    total = 0.0
    for states in itertools.product((False, True), repeat=len(nets)):
        weight = 1.0
        for net, state in zip(nets, states):
            weight *= net_duty[net] if state else 1.0 - net_duty[net]
        level = dict(zip(nets, states))
        values = {pin: bool(signal[pin]) if isinstance(signal[pin], int) else level[signal[pin]] for pin in pins}
        if holds(tree, values):
            total += weight
    return total


def run_libraries(run):
    """The Liberty files that the run's power analysis read, moved to the
    given folder where they lay in the run's own power folder."""
    try:
        script = open(f"{run}/power/power.tcl").read()
    except OSError as error:
        fail(error)
    here = re.search(r'^set ::so::here "([^"]+)"$', script, re.M)
    listed = re.search(r"^set ::so::libs \[list (.*)\]$", script, re.M)
    if not here or not listed:
        fail(f"{run}/power/power.tcl: no library list")
    paths = []
    for path in re.findall(r'"([^"]+)"', listed.group(1)):
        if path.startswith(here.group(1) + "/"):
            path = f"{run}/power/" + path[len(here.group(1)) + 1:]
        paths.append(path)
    return paths


def sram_estimate(run, instances, activity, rows, counts, workload_ns):
    """Each SRAM's internal power three ways: reproduced as the power analysis
    weighs its states, with pins on one net taken as one signal, and with the
    clock pins' states counted at their edges in the workload run."""
    ties = {}
    for name, (cell, pins) in instances.items():
        if TIE.fullmatch(cell):
            for pin, net in pins.items():
                if pin in ("L_HI", "L_LO"):
                    ties[net] = int(pin == "L_HI")
    reported = {row["instance"]: row for row in rows}
    libraries = run_libraries(run)
    if "clk_core" not in activity or not activity["clk_core"][0]:
        fail("estimate: no activity on clk_core")
    free_rate = activity["clk_core"][0]
    cell_power = {}
    results = []
    for name, (cell, pins) in sorted(instances.items()):
        if not cell.startswith("RM_IHPSG13"):
            continue
        if cell not in cell_power:
            found = []
            for path in libraries:
                try:
                    text = open(path).read()
                except OSError as error:
                    fail(f"estimate: {error}")
                if re.search(r'\bcell\s*\(\s*"?' + re.escape(cell) + r'"?\s*\)', text):
                    found.append(path)
            if len(found) != 1:
                fail(f"estimate: {cell} is defined in {len(found)} of the run's Liberty files")
            cell_power[cell] = (found[0], *sram_internal_power(found[0], cell))
        path, power_pins, clock_pins = cell_power[cell]
        if name not in reported:
            fail(f"estimate: {name} has no row in the instance table")

        # every pin with internal power, and every pin that a condition names
        conditions = {}
        named = set()
        for pin, groups in power_pins.items():
            for when, _ in groups:
                if when is not None and when not in conditions:
                    conditions[when] = parse_condition(when)
                    named |= condition_pins(conditions[when])
        duty, rate, signal, net_duty = {}, {}, {}, {}
        for pin in sorted(named | set(power_pins)):
            key = f"{name}.{pin}"
            if key not in activity:
                fail(f"estimate: {key} has no activity")
            rate[pin], duty[pin] = activity[key]
            if pin not in named:
                continue
            net = pins.get(pin)
            if net is None:
                fail(f"estimate: {key} is not connected in the netlist")
            constant = re.fullmatch(r"\d*'[bB]([01])", net)
            if constant or net in ties:
                value = int(constant.group(1)) if constant else ties[net]
                if abs(duty[pin] - value) > 1e-6:
                    fail(f"estimate: {key} is tied to {value} but its activity is high {duty[pin]:.6f}")
                signal[pin] = value
                continue
            signal[pin] = net
            if net in net_duty and abs(net_duty[net] - duty[pin]) > 1e-6:
                fail(f"estimate: pins on net {net} differ in activity")
            net_duty[net] = duty[pin]

        independent = occurring = 0.0
        pin_shared = {}
        for pin, groups in power_pins.items():
            pin_shared[pin] = 0.0
            for when, energy in groups:
                if when is None:
                    weights = (1.0, 1.0)
                else:
                    tree = conditions[when]
                    weights = (independent_duty(tree, duty), occurring_duty(tree, signal, net_duty))
                independent += energy * weights[0] * rate[pin]
                pin_shared[pin] += energy * weights[1] * rate[pin]
            occurring += pin_shared[pin]
        row = reported[name]
        try:
            internal, total = float(row["internal_w"]), float(row["total_w"])
        except ValueError:
            fail(f"estimate: unparsed power row {name}")
        if abs(independent - internal) > ESTIMATE_TOLERANCE * internal:
            fail(f"estimate: {name} internal power reproduced as {independent * 1e3:.4f} mW against "
                 f"{internal * 1e3:.4f} mW in the instance table")

        # clock pins from their counted states, the other pins as shared-net
        counted = 0.0
        clocks = []
        for pin, groups in power_pins.items():
            if pin not in clock_pins:
                counted += pin_shared[pin]
                continue
            clock = counted_clock(name, pin, groups, conditions, counts, rate[pin], workload_ns)
            clock["shared"] = pin_shared[pin]
            nets = {signal[named] for when, _ in groups if when is not None
                    for named in condition_pins(conditions[when]) if not isinstance(signal[named], int)}
            ungated = rate[pin] == 0.0 or abs(rate[pin] - free_rate) <= AGREEMENT_PRINT * free_rate
            clock["exact"] = ungated and len(nets) <= 1
            clock["why"] = "one net, ungated" if clock["exact"] else \
                ", ".join(([] if ungated else [f"gated, {rate[pin] / free_rate * 100:.1f}% of cycles"]) +
                          ([f"{len(nets)} nets"] if len(nets) > 1 else []))
            if clock["exact"]:
                clock["tolerance"] = (AGREEMENT_EDGES * clock["costliest"] / (workload_ns * 1e-9)
                                      + AGREEMENT_PRINT * clock["shared"])
                if abs(clock["power"] - clock["shared"]) > clock["tolerance"]:
                    fail(f"states: {name}.{pin} counted {clock['power'] * 1e3:.4f} mW against "
                         f"{clock['shared'] * 1e3:.4f} mW with pins on one net as one signal "
                         f"(tolerance {clock['tolerance'] * 1e3:.4f} mW)")
            counted += clock["power"]
            clocks.append(clock)
        shared = collections.defaultdict(list)
        for pin, net in signal.items():
            if not isinstance(net, int):
                shared[net].append(pin)
        joined = sorted("=".join(sorted(group)) for group in shared.values() if len(group) > 1)
        results.append({"instance": name, "cell": cell, "liberty": path, "reported": internal,
                        "reproduced": independent, "occurring": occurring, "counted": counted,
                        "clocks": clocks, "total": total, "shared": joined})

    # every SRAM of the instance table must have been estimated
    listed = sorted(row["instance"] for row in rows if row["cell"].startswith("RM_IHPSG13"))
    if not listed or listed != [result["instance"] for result in results]:
        fail(f"estimate: SRAMs of the netlist {[result['instance'] for result in results]} against the instance table {listed}")

    # counted SRAMs that the level does not have, other than inside its placed partitions
    placed = [name + "." for name, (cell, _) in instances.items() if cell == "ldpc_dec"]
    for name in sorted(counts):
        if name not in listed and not any(name.startswith(prefix) for prefix in placed):
            fail(f"states: {name} is counted but is no SRAM of this level")
    return results


def counted_clock(name, pin, groups, conditions, counts, rate, workload_ns):
    """Internal power of one SRAM clock pin from its counted states: each
    rising edge takes the energy of a whole clock cycle, rise and fall, in
    the state that the edge latches."""
    key = f"{name}.{pin}"
    entry = counts.get(name, {}).get(pin)
    if entry is None:
        fail(f"states: no counted states for {key}")
    if entry["unknown"]:
        fail(f"states: {key} latched an unknown state on {entry['unknown']} edges")
    named = set().union(*(condition_pins(conditions[when]) for when, _ in groups if when is not None))
    if not named <= set(entry["pins"]):
        fail(f"states: {key} counted on {entry['pins']} but its conditions name {sorted(named)}")
    if len(entry["edges"]) != 2 ** len(entry["pins"]):
        fail(f"states: {key} has {len(entry['edges'])} of {2 ** len(entry['pins'])} states")

    energy = 0.0
    edges = 0
    costliest = 0.0
    shares = {}
    for state, count in sorted(entry["edges"].items()):
        values = {pin_name: bit == "1" for pin_name, bit in zip(entry["pins"], state)}
        if not any(when is not None and holds(conditions[when], values) for when, _ in groups):
            if count:
                fail(f"states: {key} state {'&'.join(('' if values[p] else '!') + p for p in entry['pins'])} "
                     f"on {count} edges has no condition in the SRAM view")
            continue
        cycle = 2.0 * sum(group_energy for when, group_energy in groups if when is None or holds(conditions[when], values))
        energy += count * cycle
        edges += count
        if count:
            shares[state] = count
            costliest = max(costliest, cycle)
    expected = rate * workload_ns * 1e-9 / 2.0
    if abs(edges - expected) > EDGE_TOLERANCE * max(expected, 1.0):
        fail(f"states: {key} has {edges} counted edges against {expected:.1f} in the activity")
    return {"pin": pin, "power": energy / (workload_ns * 1e-9), "edges": edges, "expected": expected,
            "states": shares, "pins": entry["pins"], "costliest": costliest}


def counted_estimate(run, instances, activity, rows, states_path, workload_ns):
    """The SRAM estimate of one run, with the states counted in its own
    workload run."""
    counts, end_ns = read_sram_states(states_path)
    if abs(end_ns - workload_ns) > EDGE_TOLERANCE * workload_ns:
        fail(f"states: {states_path} ends at {end_ns:.3f} ns against the run's {workload_ns:.3f} ns")
    return sram_estimate(run, instances, activity, rows, counts, workload_ns)


def write_estimate(args, figures, estimate, placed, partition):
    lines = [["level", "item", "instances", "sign-off mW", "reproduced mW", "shared-net mW", "counted mW",
              "estimate mW", "difference mW"]]
    difference = 0.0
    for result in estimate:
        change = result["counted"] - result["reproduced"]
        difference += change
        lines.append([args.level, f"SRAM {result['instance']} internal", 1, result["reported"] * 1e3,
                      result["reproduced"] * 1e3, result["occurring"] * 1e3, result["counted"] * 1e3,
                      result["counted"] * 1e3, change * 1e3])

    # a placed partition counts at its own run's estimate
    if placed:
        folder = os.path.dirname(args.partition) if args.partition.endswith(".json") else args.partition
        if not args.partition_sram_states:
            fail(f"{len(placed)} placed partitions: give --partition-sram-states")
        try:
            partition_rows = list(csv.DictReader(open(f"{folder}/power/instances.tsv"), delimiter="\t"))
            partition_ns = json.load(open(f"{folder}/report.json"))["figures"]["workload_ns"]
        except (OSError, ValueError, KeyError) as error:
            fail(f"estimate: {folder}: {error}")
        partition_estimate = counted_estimate(folder, read_netlist(f"{folder}/layout/final.v"),
                                              read_activity(f"{folder}/activity/activity.tcl"), partition_rows,
                                              args.partition_sram_states, partition_ns)
        change = sum(result["counted"] - result["reproduced"] for result in partition_estimate)
        difference += len(placed) * change
        lines.append([args.level, f"partitions at their own run's power ({folder})", len(placed),
                      len(placed) * partition, "", "", "", len(placed) * (partition + change * 1e3),
                      len(placed) * change * 1e3])
    stated = figures["power_mw"]
    lines.append([args.level, "level", "", stated, "", "", "", stated + difference * 1e3, difference * 1e3])

    print()
    print("SRAM internal power: as the sign-off weighs it, with pins on one net as one signal (shared-net), and with")
    print("the clock pins' states counted at their edges in the workload run (counted, the estimate)")
    print(f"  {'instance':24s} {'cell':34s} {'sign-off':>9s} {'reproduced':>10s} {'shared-net':>10s} {'counted':>9s}"
          f" {'difference':>10s}  shared nets")
    for result in estimate:
        print(f"  {result['instance']:24s} {result['cell']:34s} {result['reported'] * 1e3:9.4f} {result['reproduced'] * 1e3:10.4f}"
              f" {result['occurring'] * 1e3:10.4f} {result['counted'] * 1e3:9.4f}"
              f" {(result['counted'] - result['reproduced']) * 1e3:+10.4f}  {', '.join(result['shared']) or 'none'}")
    worst = max((abs(r["reproduced"] - r["reported"]) / r["reported"] for r in estimate), default=0.0)
    print(f"  worst reproduction error {worst * 100:.5f}% (limit {ESTIMATE_TOLERANCE * 100:.2f}%)")
    print()
    print("SRAM clock pins, counted (edges by state of the pins named, against the activity's edges)")
    for result in estimate:
        for clock in result["clocks"]:
            if not clock["expected"] and not clock["edges"]:
                continue
            shares = ", ".join(f"{state} {count / clock['edges'] * 100:.1f}%" for state, count in sorted(clock["states"].items()))
            check = (f"agree within {clock['tolerance'] * 1e3:.4f} mW" if clock["exact"] else "counted figure stands")
            print(f"  {result['instance'] + '.' + clock['pin']:30s} edges {clock['edges']:7d} (activity {clock['expected']:9.1f})"
                  f"  {','.join(clock['pins'])}: {shares}")
            print(f"  {'':30s} shared-net {clock['shared'] * 1e3:7.4f} mW, counted {clock['power'] * 1e3:7.4f} mW,"
                  f" difference {(clock['power'] - clock['shared']) * 1e3:+.5f} mW ({clock['why']}; {check})")
    if placed:
        print(f"  {len(placed)} partitions at their own run's power: {lines[-2][3]:.3f} mW, estimate {lines[-2][7]:.3f} mW")
    print(f"level {args.level}: sign-off {stated:.3f} mW, estimate {stated + difference * 1e3:.3f} mW, difference {difference * 1e3:+.3f} mW")
    with open(args.estimate, "w", newline="") as handle:
        writer = csv.writer(handle)
        for line in lines:
            writer.writerow([f"{value:.4f}" if isinstance(value, float) else value for value in line])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="a sign-off run's folder (build/signoff/NAME)")
    parser.add_argument("--level", required=True, choices=sorted(UNITS))
    parser.add_argument("--liberty", required=True, help="the typical standard-cell Liberty file")
    parser.add_argument("--partition", help="the partition's sign-off report.json, whose power each placed partition adds")
    parser.add_argument("--csv", help="write the groups here too")
    parser.add_argument("--estimate", help="also estimate the SRAMs with their states as they occur, and write it here")
    parser.add_argument("--sram-states", help="with --estimate: the SRAM states counted in this run's workload")
    parser.add_argument("--partition-sram-states", help="with --estimate: the same for the partition's run")
    args = parser.parse_args()
    if args.estimate and not args.sram_states:
        fail("--estimate needs --sram-states")

    try:
        report = json.load(open(f"{args.run}/report.json"))
        rows = list(csv.DictReader(open(f"{args.run}/power/instances.tsv"), delimiter="\t"))
        macro_liberty = open(f"{args.run}/power/macro0.lib").read()
        cell_liberty = open(args.liberty).read()
    except (OSError, ValueError) as error:
        fail(error)
    figures = report.get("figures", {})
    for name in ("power_mw", "leakage_power_mw", "workload_ns"):
        if name not in figures:
            fail(f"{args.run}/report.json: no figure {name}; run the power check first")
    instances = read_netlist(f"{args.run}/layout/final.v")
    activity = read_activity(f"{args.run}/activity/activity.tcl")
    if "clk_core" not in activity:
        fail("no activity on clk_core")
    if args.estimate:
        estimate = counted_estimate(args.run, instances, activity, rows, args.sram_states, figures["workload_ns"])
    clock_rate = activity["clk_core"][0] / 2.0

    # nets and their loads
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            loads[net].append((name, pin))

    # clock network from the clock ports, through buffers and gates
    clock_cells = {}
    flop_clock = {}
    flop_gate = {}
    seen = set()
    gate_root = {}
    frontier = [(net, None, net) for net in ("clk_core", "clk_fe", "clk_apb") if net in loads]
    while frontier:
        net, gate, root = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads[net]:
            cell, pins = instances[name]
            if CLOCK_GATE.fullmatch(cell) and pin == "CLK":
                clock_cells[name] = "clock gates"
                gate_root[name] = root
                frontier.append((pins["GCLK"], name, root))
            elif BUFFER.fullmatch(cell) and pin == "A":
                clock_cells[name] = "clock buffers and inverters"
                frontier.append((pins.get("X", pins.get("Y")), gate, root))
            elif FLOP.fullmatch(cell) and pin == "CLK":
                flop_clock[name] = net
                flop_gate[name] = gate

    prefixes = [(re.compile(pattern), unit) for pattern, unit in UNITS[args.level]]

    def unit_of(name):
        for pattern, unit in prefixes:
            if pattern.match(name):
                return unit
        return None

    # unnamed repair cells go with the unit that they drive
    def driven_unit(name, depth=0):
        unit = unit_of(name)
        if unit or depth > 3:
            return unit
        cell, pins = instances.get(name, ("", {}))
        votes = collections.Counter()
        for pin, net in pins.items():
            if pin in ("X", "Y", "Q"):
                for load, _ in loads[net]:
                    load_unit = driven_unit(load, depth + 1)
                    if load_unit:
                        votes[load_unit] += 1
        return votes.most_common(1)[0][0] if votes else None

    flop_energy = {}
    groups = collections.Counter()
    counts = collections.Counter()
    power_total = 0.0
    leakage = 0.0
    missing = 0
    for row in rows:
        name, cell = row["instance"], row["cell"]
        try:
            total = float(row["total_w"])
            leakage += float(row["leakage_w"])
        except ValueError:
            fail(f"unparsed power row {name}")
        power_total += total
        if PHYSICAL.fullmatch(cell):
            group = "fill, taps and antenna cells"
        elif name.startswith("spare_") or TIE.fullmatch(cell):
            group = "spare and tie cells"
        elif name in clock_cells:
            group = "clock tree: " + clock_cells[name]
        elif cell.startswith("RM_IHPSG13"):
            group = "SRAM " + name
        elif FLOP.fullmatch(cell):
            if name not in flop_clock:
                fail(f"flop {name} is not on the clock network")
            if cell not in flop_energy:
                flop_energy[cell] = clock_pin_energy(cell_liberty, cell)
            net = flop_clock[name]
            pin = f"{name}.CLK"
            if pin not in activity:
                missing += 1
                rate = clock_rate
            else:
                rate = activity[pin][0] / 2.0
            clock_pins = flop_energy[cell] * rate
            unit = unit_of(name) or GLUE
            groups[f"registers: clock pins ({unit})"] += clock_pins
            groups[f"registers: internals and outputs ({unit})"] += total - clock_pins
            counts[f"registers: clock pins ({unit})"] += 1
            counts[f"registers: internals and outputs ({unit})"] += 1
            continue
        elif name not in instances:
            group = "hardened partitions" if cell == "ldpc_dec" else f"other: {cell}"
        else:
            group = "combinational: " + (driven_unit(name) or GLUE)
        groups[group] += total
        counts[group] += 1

    # SRAM ports, from the enables' high time
    ports = []
    for name, (cell, pins) in sorted(instances.items()):
        if not cell.startswith("RM_IHPSG13"):
            continue
        for port in ("A", "B"):
            if f"{port}_MEN" not in pins:
                continue
            read, write = macro_port_energy(macro_liberty, f"{port}_CLK")
            enable = activity.get(f"{name}.{port}_MEN")
            write_enable = activity.get(f"{name}.{port}_WEN")
            read_enable = activity.get(f"{name}.{port}_REN")
            if enable is None or write_enable is None or read_enable is None:
                fail(f"{name}: no activity on port {port}'s enables")
            # weighted as the power analysis weighs its states, each
            # enable's high time taken apart from the others'
            writes = enable[1] * write_enable[1] * (1.0 - read_enable[1])
            reads = enable[1] * read_enable[1] * (1.0 - write_enable[1])
            ports.append((name, port, reads, writes, (reads * read + writes * write) * clock_rate))

    # clock gates open
    gates = []
    for name, (cell, pins) in sorted(instances.items()):
        if not CLOCK_GATE.fullmatch(cell):
            continue
        output = activity.get(f"{name}.GCLK")
        root = activity.get(gate_root.get(name, ""))
        if output is None or root is None:
            fail(f"{name}: no activity on GCLK or on its clock port")
        behind = sum(1 for flop, owner in flop_gate.items() if owner == name)
        gates.append((name, output[0] / root[0] if root[0] else 0.0, behind))

    # placed partitions are not in the table; each adds its own run's power
    stated = figures["power_mw"] * 1e-3
    placed = [name for name, (cell, _) in instances.items() if cell == "ldpc_dec"]
    if placed:
        if not args.partition:
            fail(f"{len(placed)} placed partitions: give --partition")
        partition = json.load(open(args.partition)).get("figures", {}).get("power_mw")
        if partition is None:
            fail(f"{args.partition}: no figure power_mw")
        for name in placed:
            groups[f"partition {name} (its own run)"] += partition * 1e-3
            counts[f"partition {name} (its own run)"] += 1
        power_total += len(placed) * partition * 1e-3
    if abs(power_total - stated) > 1e-3 * stated:
        fail(f"instance table and partitions sum to {power_total * 1e3:.3f} mW against power_mw {stated * 1e3:.3f}")

    print(f"run {args.run}, level {args.level}: power_mw {figures['power_mw']:.3f}, workload {figures['workload_ns']:.0f} ns, "
          f"clock {clock_rate / 1e6:.2f} MHz")
    if missing:
        print(f"note: {missing} flop clock pins had no activity and were taken at the clock's rate")
    print()
    print(f"{'group':62s} {'cells':>7s} {'mW':>8s} {'share':>6s}")
    for group in sorted(groups, key=lambda key: -groups[key]):
        print(f"{group:62s} {counts[group]:7d} {groups[group] * 1e3:8.3f} {groups[group] / power_total * 100:5.1f}%")
    print(f"{'leakage (inside the groups above)':62s} {'':7s} {leakage * 1e3:8.3f}")
    print(f"{'total':62s} {'':7s} {power_total * 1e3:8.3f}")
    print()
    print("SRAM ports (weight of the read and write states, from the enables' high times taken apart)")
    for name, port, reads, writes, power in ports:
        print(f"  {name:24s} port {port}: read {reads * 100:5.1f}%  write {writes * 100:5.1f}%  clock energy {power * 1e3:6.3f} mW")
    print()
    print("clock gates (share of cycles open, registers behind the gate)")
    by_unit = collections.defaultdict(list)
    for name, share, behind in gates:
        by_unit[unit_of(name) or GLUE].append((name, share, behind))
    for unit in sorted(by_unit):
        members = by_unit[unit]
        flops = sum(behind for _, _, behind in members)
        weighted = sum(share * behind for _, share, behind in members) / flops if flops else 0.0
        print(f"  {unit:22s} gates {len(members):4d}  registers {flops:5d}  open {weighted * 100:5.1f}% (register-weighted)"
              f"  min {min(s for _, s, _ in members) * 100:5.1f}%  max {max(s for _, s, _ in members) * 100:5.1f}%")
        for name, share, behind in members:
            if behind >= 64 or "gate" in name:
                print(f"      {name:44s} open {share * 100:5.1f}%  registers {behind}")
    for name in sorted(placed):
        pins = [activity.get(f"{name}.{pin}") for pin in ("llr_valid", "llr_ready", "res_valid")]
        if None in pins:
            fail(f"{name}: no activity on its stream pins")
        print(f"  {name:22s} decoder gate inside the partition (its own run); here llr_valid high {pins[0][1] * 100:5.1f}%,"
              f" llr_ready {pins[1][1] * 100:5.1f}%, res_valid {pins[2][1] * 100:5.1f}% of the time")
    ungated = sum(1 for flop, owner in flop_gate.items() if owner is None or owner.startswith("u_dec_gate"))
    print(f"  registers on the free-running clock: {ungated} of {len(flop_clock)}")

    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["level", "group", "cells", "mW"])
            for group in sorted(groups):
                writer.writerow([args.level, group, counts[group], f"{groups[group] * 1e3:.4f}"])
    if args.estimate:
        write_estimate(args, figures, estimate, placed, partition if placed else None)
    return 0


if __name__ == "__main__":
    sys.exit(main())
