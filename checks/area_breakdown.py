#!/usr/bin/env python3
"""Where a partition's cell area goes, from its placed or routed DEF."""

import argparse
import collections
import csv
import re
import sys
from pathlib import Path

# units by instance prefix
UNITS = [
    (r"g_lane\[(\d+)\]\.", "lane"),
    (r"u_shift_(fwd|inv)\.", "shifters"),
    (r"u_layer\.", "layer control"),
    (r"u_write\.", "write control"),
    (r"u_check_ctrl\.", "check control"),
    (r"u_load\.", "loader"),
    (r"u_unload\.", "unloader"),
    (r"u_stop\.", "stop check"),
    (r"u_ctrl\.", "controller"),
    (r"u_(post\d|check)\.", "SRAM wrappers"),
]
TOP = "top level"

PHYSICAL = re.compile(r"sg13g2_(fill|decap|antenna|tap)\w*")
SRAM = re.compile(r"RM_\w+")
FLOP = re.compile(r"sg13g2_s?df\w+")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+")
BUFFER = re.compile(r"sg13g2_(buf|inv|dlygate\w+)_\d+")
INVERTER = re.compile(r"sg13g2_inv_\d+")
TIE = re.compile(r"sg13g2_tie(hi|lo)")

SPARE_NAME = re.compile(r"spare_")
CLOCK_TREE_NAME = re.compile(r"(clkbuf|clkload|cts)")
HOLD_NAME = re.compile(r"hold\d")
NETWORK_NAME = re.compile(r"(scan_en|rst)_(?:even|odd)_tree\d+_\d+")
REPAIR_NAME = re.compile(r"(rebuffer|fanout|split|wire|max_length|input|output|load_slew)\d")
REMAP_NAME = re.compile(r"remap\d")
SCAN_PORT_NAME = re.compile(r"port_buffer_scan_")
HAND_GATE_NAME = re.compile(r"(.*\.)?u_\w*gate\.u_cell$")
ISOLATION_NAME = re.compile(r"(^|\.)(g_queue_gate\[\d+\]|u_closing_gate|g_check_gate\[\d+\])\.")

# reasons that the instance name alone gives
NAMED_REASONS = [
    (re.compile(r"(fanout|split)\d"), "fanout"),
    (re.compile(r"(wire|max_length)\d"), "wire length"),
    (re.compile(r"load_slew\d"), "slew"),
    (re.compile(r"(input|output)\d"), "port"),
]

# Liberty rounds areas to four decimals.
AREA_ROUNDING = 1e-4

# The kit's Liberty files give these two cells an area that their LEF
# footprint does not have (the flop's is one site wider). Placement and the
# floorplan check take the footprint, so the LEF area counts; the Liberty
# figure must still be exactly this one.
LIBERTY_AREA_EXCEPTIONS = {"sg13g2_a22oi_1": 10.8486, "sg13g2_sdfrbpq_2": 72.576}

SCAN_PINS = ("SCD",)
SCAN_TWINS = {"sg13g2_dfrbpq": "sg13g2_sdfrbpq", "sg13g2_dfrbp": "sg13g2_sdfrbp"}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def section(text, name, path):
    match = re.search(r"^\s*" + name + r"\s+(\d+)\s*;(.*?)^\s*END " + name + r"\b", text, re.S | re.M)
    if not match:
        fail(f"{path}: no {name} section")
    return int(match.group(1)), match.group(2)


def read_def(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail(f"{path}: no UNITS line")
    scale = float(units.group(1))
    rows = []
    for x, y, count, step in re.findall(r"^\s*ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        rows.append((float(x) / scale, float(y) / scale, int(count) * float(step) / scale))
    if not rows:
        fail(f"{path}: no rows")

    declared, body = section(text, "COMPONENTS", path)
    components = {}
    entries = [entry for entry in body.split(";") if entry.strip()]
    for entry in entries:
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            fail(f"{path}: unparsed component {entry.strip()[:80]}")
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        name = unescape(name)
        if name in components:
            fail(f"{path}: component {name} listed twice")
        components[name] = {
            "master": master,
            "location": (float(place.group(1)) / scale, float(place.group(2)) / scale) if place else None,
        }

    _, body = section(text, "PINS", path)
    ports = {}
    for entry in body.split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not match:
            continue
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", entry)
        ports[unescape(match.group(1))] = direction.group(1) if direction else None

    # terminals stand before the first option; the routing after it holds
    # coordinate pairs that look like terminals
    _, body = section(text, "NETS", path)
    nets = {}
    for entry in body.split(";"):
        head = re.split(r"\s\+\s", entry, maxsplit=1)[0]
        match = re.match(r"\s*-\s+(\S+)", head)
        if not match:
            continue
        terminals = [(unescape(owner), unescape(pin)) for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[match.end():])]
        nets[unescape(match.group(1))] = terminals
    return {"rows": rows, "declared": declared, "components": components, "ports": ports, "nets": nets}


def read_lefs(paths):
    macros = {}
    site_height = None
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            fail(f"{path}: {error.strerror}")
        site = re.search(r"^SITE\s+CoreSite\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M)
        if site:
            site_height = float(site.group(2))
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                fail(f"{path}: macro {name} has no SIZE")
            pins = {pin: direction for pin, direction in re.findall(r"^\s*PIN\s+(\S+)\s.*?DIRECTION\s+(\w+)", body, re.S | re.M)}
            macros[name] = {"size": (float(size.group(1)), float(size.group(2))), "pins": pins}
    if site_height is None:
        fail("no CoreSite in the LEF files")
    return macros, site_height


def read_liberty(paths):
    """Area of every cell, and of each pin its direction, capacitance and
    maximum capacitance."""
    cells = {}
    default_fanout = None
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            fail(f"{path}: {error.strerror}")
        fanout = re.search(r"default_max_fanout\s*:\s*([\d.]+)", text)
        if fanout and default_fanout is None:
            default_fanout = float(fanout.group(1))
        starts = [(match.start(), match.group(1)) for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)]
        if not starts:
            fail(f"{path}: no cells")
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            area = re.search(r"^\s*area\s*:\s*([\d.]+)", body, re.M)
            pins = {}
            places = [(match.start(), match.group(1)) for match in re.finditer(r"(?<![\w])pin\s*\(\s*\"?(\w+)\"?\s*\)", body)]
            for number, (pin_start, pin) in enumerate(places):
                pin_body = body[pin_start:places[number + 1][0] if number + 1 < len(places) else len(body)]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                capacitance = re.search(r"(?<![\w])capacitance\s*:\s*([\d.]+)", pin_body)
                limit = re.search(r"max_capacitance\s*:\s*([\d.]+)", pin_body)
                pins[pin] = {
                    "direction": direction.group(1) if direction else None,
                    "capacitance": float(capacitance.group(1)) if capacitance else None,
                    "max_capacitance": float(limit.group(1)) if limit else None,
                }
            cells[name] = {"area": float(area.group(1)) if area else None, "pins": pins}
    if default_fanout is None:
        fail("no default_max_fanout in the Liberty files")
    return cells, default_fanout


def read_wire_capacitance(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    match = re.search(r"set_wire_rc\s+-signal\b.*?-capacitance\s+(\S+)", text)
    if not match:
        fail(f"{path}: no signal wire capacitance")
    return float(match.group(1))


def read_netlist(path):
    """Instance name to cell of a flat netlist."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    cells = {}
    for cell, name in re.findall(r"^\s*((?:sg13g2|RM)_\w+)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", text, re.M):
        cells[unescape(name)] = cell
    if not cells:
        fail(f"{path}: no cell instances read")
    return cells


def unit_of(name):
    for pattern, unit in UNITS:
        match = re.match(pattern, name)
        if match:
            return f"lane {match.group(1)}" if unit == "lane" else unit
    return TOP


def footprint(macros, master):
    if master not in macros:
        fail(f"master {master} has no area in the LEF files")
    width, height = macros[master]["size"]
    return width * height


def drive(master):
    match = re.search(r"_(\d+)$", master)
    return int(match.group(1)) if match else None


class Design:
    """Connectivity of one DEF."""

    def __init__(self, layout, macros):
        self.components = layout["components"]
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.net_of = {}
        for net, terminals in layout["nets"].items():
            for owner, pin in terminals:
                self.net_of[(owner, pin)] = net
                if owner == "PIN":
                    if layout["ports"].get(pin) == "INPUT":
                        self.driver[net] = (owner, pin)
                    else:
                        self.loads[net].append((owner, pin))
                    continue
                master = self.components.get(owner, {}).get("master")
                direction = macros.get(master, {}).get("pins", {}).get(pin)
                if direction == "OUTPUT":
                    self.driver[net] = (owner, pin)
                else:
                    self.loads[net].append((owner, pin))
        self.inputs = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        for (owner, pin), net in self.net_of.items():
            if owner == "PIN":
                continue
            if self.driver.get(net) == (owner, pin):
                self.outputs[owner].append(net)
            else:
                self.inputs[owner].append((pin, net))

    def center(self, owner, macros):
        if owner == "PIN":
            return None
        component = self.components[owner]
        if component["location"] is None:
            return None
        width, height = macros[component["master"]]["size"]
        return (component["location"][0] + width / 2, component["location"][1] + height / 2)


def classify(layout, macros, liberty, max_fanout, wire_capacitance, synthesized, def_path):
    components = layout["components"]
    design = Design(layout, macros)
    group_of = {}

    def is_buffer_cell(name):
        master = components.get(name, {}).get("master", "")
        return bool(BUFFER.fullmatch(master))

    # cells that do not take part in the used area, and the named groups
    for name, component in components.items():
        master = component["master"]
        if PHYSICAL.fullmatch(master):
            group_of[name] = ("physical", PHYSICAL.fullmatch(master).group(1))
        elif SRAM.fullmatch(master):
            group_of[name] = ("SRAMs", "")
        elif SPARE_NAME.match(name):
            group_of[name] = ("spare cells", "ties" if TIE.fullmatch(master) else ("flops" if FLOP.fullmatch(master) else "gates"))
        elif CLOCK_TREE_NAME.match(name) and BUFFER.fullmatch(master):
            group_of[name] = ("clock tree buffers", "")
        elif NETWORK_NAME.fullmatch(name) and INVERTER.fullmatch(master):
            group_of[name] = ("distribution networks", NETWORK_NAME.fullmatch(name).group(1) + " tree")
        elif HOLD_NAME.match(name):
            group_of[name] = ("hold buffers", None)
        elif REPAIR_NAME.match(name):
            group_of[name] = ("repair buffers", None)
        elif REMAP_NAME.match(name):
            group_of[name] = ("logic rebuilt by timing repair", "")
        elif SCAN_PORT_NAME.match(name):
            group_of[name] = ("scan port buffers", "")
        elif TIE.fullmatch(master):
            group_of[name] = ("tie cells", None)
        elif FLOP.fullmatch(master):
            group_of[name] = ("registers", unit_of(name))
        elif CLOCK_GATE.fullmatch(master):
            group_of[name] = ("clock gates", "instantiated" if HAND_GATE_NAME.fullmatch(name) else "inferred")
        elif ISOLATION_NAME.search(name):
            group_of[name] = ("enable, hold and isolation", "isolation AND")
        else:
            group_of[name] = ("other logic", unit_of(name))

    added = {name for name, (group, _) in group_of.items()
             if group in ("repair buffers", "hold buffers", "clock tree buffers", "scan port buffers")}

    def through_added_up(net):
        """The net's driver, looking through buffers that the layout added."""
        seen = set()
        while net not in seen:
            seen.add(net)
            owner, pin = design.driver.get(net, (None, None))
            if owner in added and design.inputs.get(owner):
                net = design.inputs[owner][0][1]
                continue
            return owner, net
        return None, net

    def sinks_through(net, tree):
        """Loads of a net through the added buffers in the tree set."""
        found = []
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for owner, pin in design.loads.get(current, []):
                if owner in tree:
                    stack.extend(design.outputs.get(owner, []))
                else:
                    found.append((owner, pin))
        return found

    # the partition's registered reset and every buffered or inverted copy
    reset_nets = set()
    reset_register = next((name for name in components if re.fullmatch(r"rst(\$\S*)?", name) and FLOP.fullmatch(components[name]["master"])), None)
    if reset_register is None:
        fail(f"{def_path}: no register of the partition's reset rst")
    stack = list(design.outputs.get(reset_register, []))
    while stack:
        net = stack.pop()
        if net in reset_nets:
            continue
        reset_nets.add(net)
        for owner, pin in design.loads.get(net, []):
            if owner != "PIN" and is_buffer_cell(owner):
                stack.extend(design.outputs.get(owner, []))

    # gates in front of register D pins: reset gates and hold multiplexers
    for name, component in components.items():
        if group_of[name][0] != "registers":
            continue
        data = design.net_of.get((name, "D"))
        if data is None:
            continue
        gate, _ = through_added_up(data)
        if gate is None or gate == "PIN" or group_of.get(gate, ("",))[0] != "other logic":
            continue
        own = set(design.outputs.get(name, []))
        sources = set()
        for pin, net in design.inputs.get(gate, []):
            sources.add(net)
            sources.add(through_added_up(net)[1])
        if sources & reset_nets:
            group_of[gate] = ("enable, hold and isolation", "reset gate")
        elif sources & own:
            group_of[gate] = ("enable, hold and isolation", "hold multiplexer")

    # tie cells by what they tie
    for name, (group, _) in list(group_of.items()):
        if group != "tie cells":
            continue
        targets = set()
        for net in design.outputs.get(name, []):
            for owner, pin in sinks_through(net, added):
                master = components.get(owner, {}).get("master", "")
                if SRAM.fullmatch(master):
                    targets.add("SRAM pins")
                elif FLOP.fullmatch(master) and pin == "RESET_B":
                    targets.add("register RESET_B")
                else:
                    targets.add("other")
        group_of[name] = ("tie cells", " and ".join(sorted(targets)) if len(targets) == 1 else "other")

    # Repair trees: every added buffer is traced up to the first driver that
    # the layout did not add; the tree is every repair buffer under that root.
    repair = {name for name, (group, _) in group_of.items() if group == "repair buffers"}
    trees = collections.defaultdict(set)
    root_of = {}
    for name in repair:
        inputs = design.inputs.get(name, [])
        if not inputs:
            root_of[name] = (None, None)
            continue
        seen = set()
        net = inputs[0][1]
        while True:
            owner, _ = design.driver.get(net, (None, None))
            if owner in repair and owner not in seen and design.inputs.get(owner):
                seen.add(owner)
                net = design.inputs[owner][0][1]
                continue
            break
        root_of[name] = (owner, net)
        trees[net].add(name)
    tree_report = []
    reasons = {}
    for net, members in trees.items():
        sinks = sinks_through(net, members)
        root = design.driver.get(net, (None, None))
        named = {}
        for member in members:
            for pattern, reason in NAMED_REASONS:
                if pattern.match(member):
                    named[member] = reason
        reason = None
        if len(sinks) > max_fanout:
            reason = "fanout"
        else:
            points = [design.center(owner, macros) for owner, _ in sinks + [root] if owner in components]
            points = [point for point in points if point]
            length = (max(p[0] for p in points) - min(p[0] for p in points) + max(p[1] for p in points) - min(p[1] for p in points)) if points else 0.0
            pin_load = 0.0
            known = True
            for owner, pin in sinks:
                if owner not in components:
                    continue
                capacitance = liberty.get(components[owner]["master"], {}).get("pins", {}).get(pin, {}).get("capacitance")
                if capacitance is None:
                    known = False
                else:
                    pin_load += capacitance
            limit = None
            if root[0] in components:
                limit = liberty.get(components[root[0]]["master"], {}).get("pins", {}).get(root[1], {}).get("max_capacitance")
            wire_load = length * wire_capacitance
            if known and limit is not None and pin_load + wire_load > limit:
                reason = "wire length" if wire_load > pin_load else "slew"
        for member in members:
            reasons[member] = named.get(member) or reason or "no reason"
        tree_report.append((len(members), net, len(sinks), reason or "no reason"))
    for name in repair:
        group_of[name] = ("repair buffers", reasons.get(name, "no reason"))

    # hold buffers by the pins that they reach
    hold = {name for name, (group, _) in group_of.items() if group == "hold buffers"}
    for name in hold:
        pins = set()
        for net in design.outputs.get(name, []):
            pins.update(pin for owner, pin in sinks_through(net, added))
        if pins and pins <= set(SCAN_PINS):
            mode = "shift (scan data in)"
        elif pins and not pins & set(SCAN_PINS):
            mode = "func (data pins)"
        elif pins:
            mode = "both"
        else:
            mode = "no load"
        group_of[name] = ("hold buffers", mode)

    # cells whose drive the layout changed, against the synthesized netlist
    resized = collections.Counter()
    resized_area = collections.Counter()
    for name, component in components.items():
        before = synthesized.get(name)
        if before is None or group_of[name][0] in ("physical", "spare cells"):
            continue
        base_before = re.sub(r"_\d+$", "", before)
        base_before = SCAN_TWINS.get(base_before, base_before)
        base_after = re.sub(r"_\d+$", "", component["master"])
        if base_before != base_after:
            continue
        old, new = drive(before), drive(component["master"])
        if old is None or new is None or old == new:
            continue
        direction = ("up" if new > old else "down") + (" registers" if FLOP.fullmatch(component["master"]) else " logic")
        twin_before = base_before + before[len(re.sub(r"_\d+$", "", before)):]
        resized[direction] += 1
        resized_area[direction] += footprint(macros, component["master"]) - footprint(macros, twin_before)
    return group_of, sorted(tree_report, reverse=True), resized, resized_area, len(reset_nets)


GROUP_ORDER = ["SRAMs", "registers", "clock gates", "enable, hold and isolation", "other logic",
               "distribution networks", "repair buffers", "scan port buffers", "logic rebuilt by timing repair", "clock tree buffers",
               "hold buffers", "spare cells", "tie cells"]


def breakdown(def_path, macros, site_height, liberty, max_fanout, wire_capacitance, synthesized):
    layout = read_def(def_path)
    components = layout["components"]

    # area of every master, LEF against Liberty
    area = {}
    for master in sorted({c["master"] for c in components.values()}):
        lef = macros.get(master)
        lib = liberty.get(master, {}).get("area")
        if lef is None or lib is None:
            fail(f"master {master} has no area in the {'LEF' if lef is None else 'Liberty'} files")
        lef_area = lef["size"][0] * lef["size"][1]
        expected = LIBERTY_AREA_EXCEPTIONS.get(master, lef_area)
        if abs(expected - lib) > AREA_ROUNDING:
            fail(f"master {master}: LEF area {lef_area:.4f} against Liberty {lib:.4f}")
        area[master] = lef_area

    # core as the floorplan check takes it: the rows and one row's height
    rows = layout["rows"]
    core_width = max(r[0] + r[2] for r in rows) - min(r[0] for r in rows)
    core_height = max(r[1] for r in rows) + site_height - min(r[1] for r in rows)
    core = core_width * core_height

    group_of, trees, resized, resized_area, reset_copies = classify(
        layout, macros, liberty, max_fanout, wire_capacitance, synthesized, def_path)

    table = collections.OrderedDict()
    for name, (group, sub) in group_of.items():
        key = (group, sub or "")
        cells, total = table.get(key, (0, 0.0))
        table[key] = (cells + 1, total + area[components[name]["master"]])

    everything = sum(area[c["master"]] for c in components.values())
    lef_total = sum(macros[c["master"]]["size"][0] * macros[c["master"]]["size"][1] for c in components.values())
    physical = sum(total for (group, _), (_, total) in table.items() if group == "physical")
    used = sum(total for (group, _), (_, total) in table.items() if group != "physical")
    listed_cells = sum(cells for cells, _ in table.values())
    if listed_cells != layout["declared"]:
        fail(f"groups hold {listed_cells} cells against {layout['declared']} in the DEF")
    group_sums = collections.Counter()
    for (group, _), (_, total) in table.items():
        group_sums[group] += total
    if abs(sum(group_sums.values()) - everything) > 1e-6 * everything or abs(used + physical - everything) > 1e-6 * everything:
        fail(f"groups add up to {sum(group_sums.values()):.3f} um2 against {everything:.3f} um2 of components")
    unplaced = [name for name, c in components.items() if c["location"] is None]
    if unplaced:
        fail(f"{len(unplaced)} components not placed, such as {unplaced[0]}")
    register_cells = collections.Counter()
    register_area = collections.Counter()
    for name, (group, _) in group_of.items():
        if group == "registers":
            register_cells[components[name]["master"]] += 1
            register_area[components[name]["master"]] += area[components[name]["master"]]
    return {
        "def": def_path, "table": table, "register_cells": register_cells, "register_area": register_area, "core": core, "used": used, "physical": physical,
        "floorplan": lef_total / core, "trees": trees, "resized": resized, "resized_area": resized_area,
        "reset_copies": reset_copies, "cells": listed_cells,
    }


def ordered_keys(table):
    def rank(key):
        group, sub = key
        position = GROUP_ORDER.index(group) if group in GROUP_ORDER else len(GROUP_ORDER)
        lane = re.match(r"lane (\d+)", sub)
        return (position, (0, int(lane.group(1)), "") if lane else (1, 0, sub))
    return sorted(table, key=rank)


def print_result(result):
    table, core = result["table"], result["core"]
    print(f"def {result['def']}")
    print(f"core {core:,.0f} um2, {result['cells']} components")
    print()
    print(f"{'group':<34} {'part':<28} {'cells':>7} {'um2':>12} {'core %':>7}")
    totals = collections.OrderedDict()
    for key in ordered_keys(table):
        group, sub = key
        cells, total = table[key]
        if group == "physical":
            continue
        print(f"{group:<34} {sub:<28} {cells:>7} {total:>12,.1f} {100 * total / core:>7.2f}")
        count, summed = totals.get(group, (0, 0.0))
        totals[group] = (count + cells, summed + total)
    print()
    for group, (cells, total) in totals.items():
        print(f"{group:<34} {'all':<28} {cells:>7} {total:>12,.1f} {100 * total / core:>7.2f}")
    used_cells = sum(cells for cells, _ in totals.values())
    print(f"{'used':<34} {'':<28} {used_cells:>7} {result['used']:>12,.1f} {100 * result['used'] / core:>7.2f}")
    for key in ordered_keys(table):
        if key[0] == "physical":
            cells, total = table[key]
            print(f"{'physical, not counted':<34} {key[1]:<28} {cells:>7} {total:>12,.1f} {100 * total / core:>7.2f}")
    print()
    print(f"utilization {result['used'] / core:.4f} without physical cells, "
          f"{result['floorplan']:.4f} as the floorplan check counts (every component), "
          f"{result['floorplan']:.3f} in its three figures")
    print("registers by cell, spare flops apart: " + ", ".join(
        f"{master} {count} ({result['register_area'][master]:,.1f} um2)" for master, count in sorted(result["register_cells"].items())))
    resized, resized_area = result["resized"], result["resized_area"]
    print("drive changed against synthesis, counted in their groups: " + ", ".join(
        f"{key} {resized[key]} ({resized_area[key]:+,.1f} um2)" for key in sorted(resized)))
    print(f"reset rst reaches {result['reset_copies']} nets through buffers and inverters")
    print("largest repair trees: " + ", ".join(f"{net} {cells} cells to {sinks} loads ({reason})"
                                                for cells, net, sinks, reason in result["trees"][:6]))


def write_csv(path, results):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["def", "group", "part", "cells", "um2", "core_percent"])
        for result in results:
            for key in ordered_keys(result["table"]):
                cells, total = result["table"][key]
                writer.writerow([result["def"], key[0], key[1], cells, f"{total:.4f}", f"{100 * total / result['core']:.4f}"])
            writer.writerow([result["def"], "used", "", "", f"{result['used']:.4f}", f"{100 * result['used'] / result['core']:.4f}"])


def print_compare(before, after):
    print(f"before {before['def']}")
    print(f"after  {after['def']}")
    print(f"{'group':<34} {'cells':>7} {'um2':>12} {'cells':>7} {'um2':>12} {'change um2':>12}")
    groups = []
    for result in (before, after):
        for group, _ in ordered_keys(result["table"]):
            if group not in groups:
                groups.append(group)
    for group in groups:
        sides = []
        for result in (before, after):
            cells = sum(c for (g, _), (c, _) in result["table"].items() if g == group)
            total = sum(t for (g, _), (_, t) in result["table"].items() if g == group)
            sides.append((cells, total))
        print(f"{group:<34} {sides[0][0]:>7} {sides[0][1]:>12,.1f} {sides[1][0]:>7} {sides[1][1]:>12,.1f} {sides[1][1] - sides[0][1]:>+12,.1f}")
    print(f"{'utilization without physical':<34} {before['used'] / before['core']:>20.4f} {after['used'] / after['core']:>20.4f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="defs", action="append", default=[])
    parser.add_argument("--compare", nargs=2, metavar=("BEFORE", "AFTER"))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--rc", required=True)
    parser.add_argument("--csv")
    args = parser.parse_args()

    paths = list(args.compare) if args.compare else args.defs
    if not paths:
        fail("no DEF given")
    macros, site_height = read_lefs(args.lef)
    liberty, max_fanout = read_liberty(args.liberty)
    wire_capacitance = read_wire_capacitance(args.rc)
    synthesized = read_netlist(args.netlist)
    results = [breakdown(path, macros, site_height, liberty, max_fanout, wire_capacitance, synthesized) for path in paths]

    if args.compare:
        print_compare(*results)
    else:
        for number, result in enumerate(results):
            if number:
                print()
            print_result(result)
    if args.csv:
        write_csv(args.csv, results)
    used = " and ".join(f"{result['used']:,.1f} um2" for result in results)
    print(f"PASS groups add up to the used area: {used}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
