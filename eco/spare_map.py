#!/usr/bin/env python3
"""Maps the new cones of a metal-only change onto the spare cells of the
routed base: each gate takes the nearest free spare of its type in the
cluster of the minimum that it feeds, or else in its lane, a gate whose type
has run out is rebuilt from types that are left, and every existing input is
taken from the nearest copy of its net that has room for another load."""

import argparse
import json
import re
import sys
from itertools import product
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cones  # noqa: E402

# Rebuilds of a gate from other types. Each step is a master, its output pin
# and its inputs, which name the gate's own pins or an earlier step (t0, t1);
# the last step gives the gate's output. Every rebuild is checked against the
# Liberty functions before it is used.
REBUILDS = {
    "sg13g2_nand2b_1": [[("sg13g2_inv_1", "Y", {"A": "A_N"}), ("sg13g2_nand2_1", "Y", {"A": "t0", "B": "B"})]],
    "sg13g2_nor2b_1": [[("sg13g2_inv_1", "Y", {"A": "B_N"}), ("sg13g2_nor2_1", "Y", {"A": "A", "B": "t0"})]],
    "sg13g2_and2_1": [
        [("sg13g2_and3_1", "X", {"A": "A", "B": "B", "C": "B"})],
        [("sg13g2_nand2_1", "Y", {"A": "A", "B": "B"}), ("sg13g2_inv_1", "Y", {"A": "t0"})],
    ],
    "sg13g2_or2_1": [[("sg13g2_nor2_1", "Y", {"A": "A", "B": "B"}), ("sg13g2_inv_1", "Y", {"A": "t0"})]],
    "sg13g2_and3_1": [
        [("sg13g2_nand2_1", "Y", {"A": "A", "B": "B"}), ("sg13g2_nor2b_1", "Y", {"A": "t0", "B_N": "C"})],
        [("sg13g2_and2_1", "X", {"A": "A", "B": "B"}), ("sg13g2_and2_1", "X", {"A": "t0", "B": "C"})],
    ],
    "sg13g2_a21oi_1": [[("sg13g2_nand2_1", "Y", {"A": "A1", "B": "A2"}), ("sg13g2_nor2b_1", "Y", {"A": "B1", "B_N": "t0"})]],
    "sg13g2_o21ai_1": [[("sg13g2_nor2_1", "Y", {"A": "A1", "B": "A2"}), ("sg13g2_nand2b_1", "Y", {"A_N": "t0", "B": "B1"})]],
    "sg13g2_inv_1": [[("sg13g2_nand2_1", "Y", {"A": "A", "B": "A"})], [("sg13g2_nor2_1", "Y", {"A": "A", "B": "A"})]],
    "sg13g2_nand2_1": [[("sg13g2_and2_1", "X", {"A": "A", "B": "B"}), ("sg13g2_inv_1", "Y", {"A": "t0"})]],
    "sg13g2_nor2_1": [[("sg13g2_or2_1", "X", {"A": "A", "B": "B"}), ("sg13g2_inv_1", "Y", {"A": "t0"})]],
    "sg13g2_buf_2": [[("sg13g2_inv_1", "Y", {"A": "A"}), ("sg13g2_inv_1", "Y", {"A": "t0"})]],
    "sg13g2_or3_1": [
        [("sg13g2_or2_1", "X", {"A": "A", "B": "B"}), ("sg13g2_or2_1", "X", {"A": "t0", "B": "C"})],
        [("sg13g2_nor2_1", "Y", {"A": "A", "B": "B"}), ("sg13g2_nand2b_1", "Y", {"A_N": "C", "B": "t0"})],
    ],
    "sg13g2_xor2_1": [[("sg13g2_xnor2_1", "Y", {"A": "A", "B": "B"}), ("sg13g2_inv_1", "Y", {"A": "t0"})]],
}
SPARE = re.compile(r"^spare_lane(\d+)_(\d+)_(\d+)$")
LANE = re.compile(r"^g_lane\[(\d+)\]\.u_lane\.")

# A row group's state in the snapshot is 20 bits wide, and its bits 0 to 4
# and 5 to 9 hold the scaled first and second minimum. The base places the
# spare clusters 0 and 1 of each lane by those bits (flow/ldpc_dec/spares.tcl).
SNAPSHOT_BIT = re.compile(r"snapshot\[(\d+)\]")
ROW_GROUP_BITS = 20
MINIMUM_BITS = 5
MINIMA = 2


class Unmapped(Exception):
    """an input comes from a gate that found no spare"""


def output_function(cells, master, pin):
    function = cells[master]["pins"][pin][1]
    if function is None:
        raise SystemExit(f"spare_map: {master}/{pin} has no function")
    return cones.python_function(function)


def check_rebuilds(cells):
    for master, options in REBUILDS.items():
        pins = [name for name, (direction, _) in cells[master]["pins"].items() if direction == "input"]
        out = next(name for name, (direction, _) in cells[master]["pins"].items() if direction == "output")
        for option in options:
            for bits in product([0, 1], repeat=len(pins)):
                scope = {pin: -bit for pin, bit in zip(pins, bits)}
                for step, (part, part_pin, inputs) in enumerate(option):
                    values = {name: scope[source] for name, source in inputs.items()}
                    scope[f"t{step}"] = eval(output_function(cells, part, part_pin), {}, values)
                expected = eval(output_function(cells, master, out), {}, {pin: -bit for pin, bit in zip(pins, bits)})
                if (scope[f"t{len(option) - 1}"] & 1) != (expected & 1):
                    raise SystemExit(f"spare_map: a rebuild of {master} is wrong for inputs {bits}")


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    places = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
        places[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
    return places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cones", required=True, help="new cones from cones.py --json")
    parser.add_argument("--def", dest="def_file", required=True, help="routed base DEF")
    parser.add_argument("--layout", required=True, help="netlist of the routed base")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--max-fanout", type=int, required=True)
    parser.add_argument("--out", required=True, help="Tcl lists for the ECO session")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells = cones.read_liberty(args.lib)
    check_rebuilds(cells)
    change = json.loads(Path(args.cones).read_text())
    places = read_def(args.def_file)
    _, ports, instances, aliases = cones.read_netlist(args.layout)

    # loads of every layout net
    loads = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if cells[master]["pins"][pin.split("[")[0]][0] == "input":
                loads[net] = loads.get(net, 0) + 1
    for port, kind in ports.items():
        if kind == "output":
            net = aliases.get(port, port)
            loads[net] = loads.get(net, 0) + 1

    def label_net(label):
        words = label.split()
        if words[0] == "port":
            return words[1]
        return instances[words[1]][1][words[2]]

    def label_place(label):
        words = label.split()
        if words[0] in ("reg", "cell"):
            _, x, y = places[words[1]]
            return x, y
        return None

    # free spares of each lane and master, with their cluster
    free = {}
    for name, (master, x, y) in places.items():
        match = SPARE.match(name)
        if match and not master.startswith(("sg13g2_tie", "sg13g2_df", "sg13g2_sdf")):
            free.setdefault((int(match.group(1)), master), []).append((name, x, y, int(match.group(2))))

    def minimum_of(registers):
        """the minimum whose snapshot bits a gate feeds, None for both or other bits"""
        minima = set()
        for register in registers:
            match = SNAPSHOT_BIT.search(register)
            bit = int(match.group(1)) % ROW_GROUP_BITS if match else None
            minima.add(bit // MINIMUM_BITS if bit is not None and bit < MINIMA * MINIMUM_BITS else None)
        return minima.pop() if len(minima) == 1 else None

    def lane_of(register):
        match = LANE.match(register)
        if not match:
            raise SystemExit(f"spare_map: {register} is not in a lane")
        return int(match.group(1))

    def middle(points):
        points = [point for point in points if point is not None]
        return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    mapped = []
    mapped_place = {}
    outside = []
    output_of = {}
    added_loads = {}
    rebuilt = []
    shortfall = []

    def pick_copy(label, near):
        options = change["copies"].get(label, [label])
        best = None
        for option in options:
            net = label_net(option)
            room = args.max_fanout - loads.get(net, 0) - added_loads.get(net, 0)
            place = label_place(option)
            cost = distance(place, near) if place else 0.0
            if room > 0 and (best is None or cost < best[0]):
                best = (cost, option, net)
        if best is None:
            raise SystemExit(f"spare_map: no copy of {label} has room for another load")
        added_loads[best[2]] = added_loads.get(best[2], 0) + 1
        return best[1]

    def resolve(label, near):
        kind, _, value = label.partition(" ")
        if kind == "new":
            if int(value) not in output_of:
                raise Unmapped(value)
            return f"new {output_of[int(value)]}"
        if kind == "mapped":
            return f"new {value}"
        if kind == "const":
            raise SystemExit(f"spare_map: constant input {label}")
        return pick_copy(label, near)

    def source_place(label):
        if label.startswith("new "):
            return mapped_place[int(label.split()[1])]
        return label_place(label)

    def count_free(lane, master, cluster=None):
        return sum(1 for spare in free.get((lane, master), []) if cluster is None or spare[3] == cluster)

    def build(lane, cluster, master, pin, raw_inputs, feed_places, gate, depth=0, local=False):
        """a gate on a spare of its own type, or rebuilt from other types;
        local keeps the gate and every part of a rebuild in its own cluster"""
        scope = cluster if local else None
        if count_free(lane, master, scope) > 0:
            near = middle(feed_places)
            inputs = [(input_pin, resolve(label, near)) for input_pin, label in raw_inputs]
            near = middle(feed_places + [source_place(label) for _, label in inputs])
            candidates = free[(lane, master)]
            own = [spare for spare in candidates if spare[3] == cluster]
            spare = min(own or candidates, key=lambda spare: distance((spare[1], spare[2]), near))
            candidates.remove(spare)
            if cluster is not None and spare[3] != cluster:
                outside.append((gate, master, lane, cluster, spare[0]))
            index = len(mapped)
            mapped.append({"index": index, "spare": spare[0], "master": master, "pin": pin, "inputs": inputs,
                           "lane": lane, "gate": gate, "target": near, "place": (spare[1], spare[2])})
            mapped_place[index] = (spare[1], spare[2])
            return index
        if depth >= 2:
            return None
        for option in REBUILDS.get(master, []):
            need = {}
            for part, _, _ in option:
                need[part] = need.get(part, 0) + 1
            if (depth > 0 or local) and not all(count_free(lane, part, scope) >= count for part, count in need.items()):
                continue
            by_pin = dict(raw_inputs)
            steps = []
            for part, part_pin, part_inputs in option:
                wired = []
                for part_input, source in sorted(part_inputs.items()):
                    if source.startswith("t"):
                        wired.append((part_input, f"mapped {steps[int(source[1:])]}"))
                    else:
                        wired.append((part_input, by_pin[source]))
                step = build(lane, cluster, part, part_pin, wired, feed_places, gate, depth + 1, local)
                if step is None:
                    return None
                steps.append(step)
            rebuilt.append((gate, master, lane, [mapped[step]["master"] for step in steps]))
            return steps[-1]
        return None

    for gate in change["gates"]:
        lanes = {lane_of(register) for register in gate["feeds"]}
        if len(lanes) != 1:
            raise SystemExit(f"spare_map: gate {gate['index']} feeds lanes {sorted(lanes)}")
        lane = lanes.pop()
        feed_places = [label_place(f"reg {register} Q") for register in gate["feeds"]]
        cluster = minimum_of(gate["feeds"])
        # within the gate's own cluster first, where its type or a rebuild
        # fits there, so that no wire of the loop crosses between clusters
        try:
            index = None
            if cluster is not None:
                index = build(lane, cluster, gate["master"], gate["pin"], gate["inputs"], feed_places, gate["index"], local=True)
            if index is None:
                index = build(lane, cluster, gate["master"], gate["pin"], gate["inputs"], feed_places, gate["index"])
        except Unmapped:
            index = None
        if index is None:
            shortfall.append((gate["index"], gate["master"], lane))
            continue
        output_of[gate["index"]] = index

    if shortfall:
        lines = [f"lane {lane}: no spare {master} for gate {gate}, and no rebuild from the types left"
                 for gate, master, lane in shortfall]
        Path(args.report).write_text("\n".join(lines) + "\n")
        raise SystemExit("spare_map: the spares cannot hold the change\n" + "\n".join(lines))

    registers = []
    for register, label in change["registers"]:
        if label.startswith("new "):
            registers.append((register, f"new {output_of[int(label.split()[1])]}"))
        else:
            _, x, y = places[register]
            registers.append((register, pick_copy(label, (x, y))))

    # Tcl lists for the ECO session
    word = cones.tcl_word
    lines = ["set eco_registers {"]
    lines += [f"  {{{word(register)} {word(label)}}}" for register, label in registers]
    lines.append("}")
    lines.append("set eco_map {")
    for entry in mapped:
        pins = " ".join(f"{{{pin} {word(label)}}}" for pin, label in entry["inputs"])
        lines.append(f"  {{{entry['index']} {word(entry['spare'])} {entry['master']} {entry['pin']} {entry['lane']} {{{pins}}}}}")
    lines.append("}")
    Path(args.out).write_text("\n".join(lines) + "\n")

    # report: spares by lane and type, and wire length to the registers fed
    used = {}
    for entry in mapped:
        used.setdefault(entry["lane"], {}).setdefault(entry["master"], 0)
        used[entry["lane"]][entry["master"]] += 1
    report = [f"gates {len(change['gates'])} spares {len(mapped)} rebuilt {len(rebuilt)} registers {len(registers)}",
              f"outside the cluster of their minimum {len(outside)}"]
    for lane in sorted(used):
        left = {master: count_free(lane, master) for (spare_lane, master) in free if spare_lane == lane}
        parts = ", ".join(f"{master.replace('sg13g2_', '')} {count} ({left.get(master, 0)} left)"
                          for master, count in sorted(used[lane].items()))
        report.append(f"lane {lane}: {sum(used[lane].values())} spares: {parts}")
    for gate, master, lane, parts in rebuilt:
        report.append(f"rebuilt gate {gate} {master} lane {lane} from {' '.join(parts)}")
    for gate, master, lane, cluster, spare in outside:
        report.append(f"gate {gate} {master} lane {lane} of minimum {cluster} on {spare}, its cluster has none left")
    for entry in mapped:
        report.append("spare {} {} gate {} lane {}, {:.1f} um from its place".format(
            entry["spare"], entry["master"], entry["gate"], entry["lane"],
            distance(entry["place"], entry["target"])))
    for register, label in registers:
        if label.startswith("new "):
            entry = mapped[int(label.split()[1])]
            _, x, y = places[register]
            report.append("register {} from {} {:.1f} um".format(register, entry["spare"], distance(entry["place"], (x, y))))
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report[:len(used) + 2]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
