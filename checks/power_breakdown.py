"""Where a level's power goes, from one sign-off run: the power check's
figures and instance table, its activity and the layout's netlist."""

import argparse
import collections
import csv
import json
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="a sign-off run's folder (build/signoff/NAME)")
    parser.add_argument("--level", required=True, choices=sorted(UNITS))
    parser.add_argument("--liberty", required=True, help="the typical standard-cell Liberty file")
    parser.add_argument("--partition", help="the partition's sign-off report.json, whose power each placed partition adds")
    parser.add_argument("--csv", help="write the groups here too")
    args = parser.parse_args()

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
    return 0


if __name__ == "__main__":
    sys.exit(main())
