#!/usr/bin/env python3
"""Gate types in the cones of one synthesized lane: the check-node update,
the snapshot and the posterior update, which size the spare mix."""

import argparse
import collections
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "eco"))
import cones  # noqa: E402

GROUPS = {
    "check-node update": r"\.(running|parity)\[",
    "snapshot": r"\.snapshot\[",
    "posterior update": r"\.(new_message|queue_out|posterior_new|decision_flip)",
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--lane", type=int, default=0)
    args = parser.parse_args()

    cells = cones.read_liberty(args.lib)
    _, _, instances, _ = cones.read_netlist(args.netlist)
    driver = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if cells[master]["pins"][pin.split("[")[0]][0] == "output":
                driver[net] = name

    def register(name):
        master = instances[name][0]
        return cells[master]["sequential"] or master.startswith("RM_")

    def cone(registers):
        seen = set()
        todo = [instances[name][1]["D"] for name in registers]
        while todo:
            name = driver.get(todo.pop())
            if name is None or name in seen or register(name):
                continue
            seen.add(name)
            master, pins = instances[name]
            todo += [net for pin, net in pins.items() if cells[master]["pins"][pin.split("[")[0]][0] == "input"]
        return seen

    prefix = f"g_lane[{args.lane}].u_lane."
    union = set()
    for group, pattern in GROUPS.items():
        registers = [name for name in instances
                     if name.startswith(prefix) and re.search(pattern, name) and register(name)]
        gates = cone(registers)
        union |= gates
        print(f"{group}: {len(registers)} registers, {len(gates)} cells")
    counts = collections.Counter(instances[name][0] for name in union
                                 if not re.match(r"sg13g2_buf_", instances[name][0]))
    print(f"all three, buffers left out: {sum(counts.values())} cells")
    for master, count in counts.most_common():
        print(f"  {master:20s} {count:4d} {100.0 * count / sum(counts.values()):5.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
