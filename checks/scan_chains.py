#!/usr/bin/env python3
"""Trace every scan chain of a netlist from scan_in to scan_out."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

TARGETS = {
    "ldpc_dec": {"chains": 16, "max_length": 360, "partitions": {}},
    "bukoba_rx": {
        "chains": 72,
        "max_length": 360,
        "partitions": {"u_dec0": 0, "u_dec1": 16, "u_dec2": 32, "u_dec3": 48},
        "partition_chains": 16,
    },
}

SCAN_FLOP = re.compile(r"sg13g2_sdf")
BUFFER = re.compile(r"sg13g2_(buf|dlygate|dlyb)")
INVERTER = re.compile(r"sg13g2_inv_")


class Level:
    def __init__(self, module, submodules):
        self.module = module
        self.submodules = submodules
        self.loads = {}
        self.outputs = {}
        for name, (master, pins) in module.instances.items():
            for pin, bits in pins.items():
                if master in submodules:
                    port_bits = submodules[master].module.bits(pin)
                    direction = submodules[master].module.directions.get(pin)
                    for port_bit, net in zip(port_bits, bits):
                        if direction == "output":
                            self.outputs[(name, port_bit)] = net
                        else:
                            self.loads.setdefault(net, []).append((name, port_bit))
                elif bits:
                    if pin in ("Q", "X", "Y"):
                        self.outputs[(name, pin)] = bits[0]
                    else:
                        self.loads.setdefault(bits[0], []).append((name, pin))
        for target, source in module.assigns:
            self.loads.setdefault(source, []).append(("assign", target))
        self.scan_outputs = {bit for bit in module.bits("scan_out")}
        self.chains = {}

    def next_hops(self, net):
        """Scan flops, partition scan inputs or scan outputs that the net reaches through buffers."""
        found = []
        stack = [(net, False)]
        seen = set()
        while stack:
            net, inverted = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.scan_outputs:
                found.append(("port", net, inverted))
            for owner, pin in self.loads.get(net, []):
                if owner == "assign":
                    stack.append((pin, inverted))
                    continue
                master = self.module.instances[owner][0]
                if master in self.submodules and pin.startswith("scan_in["):
                    found.append(("partition", (owner, pin), inverted))
                elif SCAN_FLOP.match(master) and pin == "SCD":
                    found.append(("flop", owner, inverted))
                elif BUFFER.match(master) and pin == "A":
                    stack.append((self.outputs.get((owner, "X")), inverted))
                elif INVERTER.match(master) and pin == "A":
                    stack.append((self.outputs.get((owner, "Y")), not inverted))
        return [hop for hop in found if hop[1] is not None]

    def trace(self, port):
        """(output port, flops in order, inverted, error) of the chain that starts at port."""
        flops = []
        inverted = False
        net = port
        for _ in range(100000):
            hops = self.next_hops(net)
            if len(hops) != 1:
                what = "reaches nothing" if not hops else f"forks to {len(hops)} places"
                return None, flops, inverted, f"{net} {what} after {len(flops)} flops"
            kind, where, flip = hops[0]
            inverted ^= flip
            if kind == "port":
                return where, flops, inverted, None
            if kind == "flop":
                flops.append(where)
                net = self.outputs.get((where, "Q"))
                continue
            owner, pin = where
            inner = self.submodules[self.module.instances[owner][0]]
            end, inner_flops, inner_inverted, error = inner.chain(pin)
            if error:
                return None, flops, inverted, f"{owner}.{pin}: {error}"
            flops.extend(f"{owner}.{flop}" for flop in inner_flops)
            inverted ^= inner_inverted
            net = self.outputs.get((owner, end))
        return None, flops, inverted, f"{port} does not end"

    def chain(self, port):
        if port not in self.chains:
            self.chains[port] = self.trace(port)
        return self.chains[port]

    def scan_flops(self):
        names = [name for name, (master, _) in self.module.instances.items() if SCAN_FLOP.match(master)]
        for name, (master, _) in self.module.instances.items():
            if master in self.submodules:
                names.extend(f"{name}.{flop}" for flop in self.submodules[master].scan_flops())
        return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--partition", help="netlist that holds the partition module")
    parser.add_argument("--lengths", help="file of chain lengths for the shift bench")
    args = parser.parse_args()
    target = TARGETS[args.level]

    print(f"netlist {args.netlist}")
    modules = netlist.read(args.netlist)
    submodules = {}
    if args.partition:
        print(f"partition netlist {args.partition}")
        for name, module in netlist.read(args.partition).items():
            submodules[name] = Level(module, {})
    if args.level not in modules:
        print(f"FAIL netlist: no module {args.level}")
        return 1
    level = Level(modules[args.level], submodules)
    if target["partitions"] and not submodules:
        print("FAIL netlist: the partition netlist is needed to trace the top's chains")
        return 1

    failed = 0
    inputs = level.module.bits("scan_in")[::-1]
    on_chain = {}
    lengths = []
    for index, port in enumerate(inputs):
        end, flops, inverted, error = level.chain(port)
        lengths.append(len(flops))
        for flop in flops:
            on_chain.setdefault(flop, []).append(index)
        problems = []
        if error:
            problems.append(error)
        elif end != f"scan_out[{index}]":
            problems.append(f"ends at {end}")
        if inverted:
            problems.append("inverts")
        if len(flops) > target["max_length"]:
            problems.append(f"over {target['max_length']} flops")
        for name, first in target["partitions"].items():
            inside = sum(1 for flop in flops if flop.startswith(name + "."))
            expected = first <= index < first + target["partition_chains"]
            if expected and inside != len(flops):
                problems.append(f"expected {name} chain {index - first} alone, has {len(flops) - inside} other flops")
            if not expected and inside:
                problems.append(f"passes through {name}")
        first_flop = flops[0] if flops else "-"
        print(f"{'FAIL' if problems else 'PASS'} chain {index}: {len(flops)} flops to {end}, from {first_flop}"
              + (f" ({', '.join(problems)})" if problems else ""))
        failed += bool(problems)

    if len(inputs) != target["chains"]:
        print(f"FAIL count: {len(inputs)} chains against {target['chains']}")
        failed += 1
    else:
        print(f"PASS count: {len(inputs)} chains")
    flops = level.scan_flops()
    missing = [flop for flop in flops if flop not in on_chain]
    shared = [flop for flop, chains in on_chain.items() if len(chains) > 1]
    coverage_ok = not missing and not shared
    print(f"{'PASS' if coverage_ok else 'FAIL'} coverage: {len(on_chain)} of {len(flops)} scan flops on a chain"
          + (f", {len(missing)} on none such as {missing[0]}" if missing else "")
          + (f", {len(shared)} on two such as {shared[0]}" if shared else ""))
    failed += not coverage_ok
    print(f"lengths {min(lengths, default=0)} to {max(lengths, default=0)}, total {sum(lengths)}")

    if args.lengths:
        Path(args.lengths).write_text("".join(f"{length:x}\n" for length in lengths))
    print(f"{len(inputs) + 2 - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
