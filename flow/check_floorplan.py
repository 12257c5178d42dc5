#!/usr/bin/env python3
"""Placed DEF and flow settings against the floorplan and scan targets."""

import argparse
import re
import sys
from pathlib import Path

TARGETS = {
    "ldpc_dec": {
        "utilization": 0.56,
        "utilization_tolerance": 0.03,
        "halo": (4.8, 3.78),
        "macros": {
            "u_post0.u_mem": {"orientation": "N", "edge": "north"},
            "u_post1.u_mem": {"orientation": "N", "edge": "north"},
            "u_check.u_mem": {"orientation": "FS", "edge": "south", "half": "west"},
        },
        "pin_edge": "south",
        "east_half_pins": ("llr_", "res_"),
        "supply_layer": "TopMetal1",
        "pitch": (0.48, 0.42),
        "routing_layers": ("Metal2", "Metal5"),
        "lowest_layer": "Metal1",
        "scan_chains": 16,
        "scan_max_length": 360,
    },
}

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
ORIENTATION_NAMES = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}


def unescape(name):
    return name.replace("\\", "")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def section(text, name):
    match = re.search(r"^" + name + r"\s+\d+\s*;(.*?)^END " + name, text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    text = Path(path).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / scale for v in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    rows = []
    for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        rows.append((float(x) / scale, float(y) / scale, int(count) * float(step) / scale))
    components = {}
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", rest)
        halo = re.search(r"\+\s+HALO\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)", rest)
        components[unescape(name)] = {
            "master": master,
            "location": (float(place.group(2)) / scale, float(place.group(3)) / scale) if place else None,
            "orientation": place.group(4) if place else None,
            "halo": tuple(float(v) / scale for v in halo.groups()) if halo else None,
        }
    pins = {}
    for entry in section(text, "PINS").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not match:
            continue
        name = unescape(match.group(1))
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        layers = re.findall(r"\+\s+LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"\+\s+(?:FIXED|PLACED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        pins[name] = {
            "use": use.group(1) if use else "SIGNAL",
            "layers": [layer[0] for layer in layers],
            "location": (float(place.group(1)) / scale, float(place.group(2)) / scale) if place else None,
        }
    nets = {}
    for entry in section(text, "NETS").split(";"):
        match = re.search(r"-\s+(\S+)", entry)
        if not match:
            continue
        nets[unescape(match.group(1))] = [(unescape(a), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)]
    return die, rows, components, pins, nets


def read_settings(config):
    settings = {}
    for name, value in re.findall(r"^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", Path(config).read_text(), re.M):
        settings[name] = value
    return settings


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def on_grid(value, pitch):
    return abs(value / pitch - round(value / pitch)) < 1e-6


def trace_chains(components, pins, nets):
    drivers = {}
    loads = {}
    for net, terminals in nets.items():
        for owner, pin in terminals:
            if owner == "PIN":
                continue
            loads.setdefault(net, []).append((owner, pin))
            drivers.setdefault((owner, pin), net)
    chains = []
    inputs = sorted((p for p in pins if p.startswith("scan_in[")), key=lambda p: int(p[8:-1]))
    pin_net = {pin: net for net, terminals in nets.items() for owner, pin in terminals if owner == "PIN"}
    for port in inputs:
        net = pin_net.get(port)
        length = 0
        end = None
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            if any(owner == "PIN" and pin.startswith("scan_out[") for owner, pin in nets[net]):
                end = next(pin for owner, pin in nets[net] if owner == "PIN" and pin.startswith("scan_out["))
                break
            following = None
            for owner, pin in loads.get(net, []):
                master = components[owner]["master"]
                if pin == "SCD":
                    length += 1
                    following = drivers.get((owner, "Q"))
                    break
                if re.match(r"sg13g2_(buf|dlygate)", master) and pin == "A":
                    following = drivers.get((owner, "X"))
            net = following
        chains.append((port, end, length))
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    target = TARGETS[args.level]
    die, rows, components, pins, nets = read_def(args.def_file)
    sizes = lef_sizes(args.lef)
    settings = read_settings(args.config)
    checks = Checks()

    # outline on the track pitches
    width, height = die[2] - die[0], die[3] - die[1]
    checks.check("outline", on_grid(width, target["pitch"][0]) and on_grid(height, target["pitch"][1]),
                 f"{width:.3f} x {height:.3f} um on {target['pitch'][0]} x {target['pitch'][1]}")

    # utilization of the core, macros included
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[0] + r[2] for r in rows), max(r[1] for r in rows) + 3.78)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    unknown = sorted({c["master"] for c in components.values() if c["master"] not in sizes})
    used = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in components.values() if c["master"] in sizes)
    utilization = used / core_area
    checks.check("utilization", not unknown and abs(utilization - target["utilization"]) <= target["utilization_tolerance"],
                 f"{utilization:.3f} against {target['utilization']} +- {target['utilization_tolerance']}"
                 + (f", no size for {unknown[:3]}" if unknown else ""))

    # macros: orientation, edge and halo
    halo_x, halo_y = target["halo"]
    for name, rule in target["macros"].items():
        macro = components.get(name)
        if macro is None or macro["location"] is None:
            checks.check(f"macro {name}", False, "not placed")
            continue
        mw, mh = sizes[macro["master"]]
        x, y = macro["location"]
        checks.check(f"orientation {name}", macro["orientation"] == rule["orientation"],
                     f"{macro['orientation']} against {rule['orientation']}")
        if rule["edge"] == "north":
            gap = core[3] - (y + mh)
        else:
            gap = y - core[1]
        edge_ok = abs(gap) < 0.01
        if rule.get("half") == "west":
            edge_ok = edge_ok and x + mw / 2 < width / 2
        checks.check(f"edge {name}", edge_ok, f"{gap:.3f} um from the core's {rule['edge']} edge")
        halo = macro["halo"]
        checks.check(f"halo {name}", halo is not None and min(halo[0], halo[2]) >= halo_x - 1e-6 and min(halo[1], halo[3]) >= halo_y - 1e-6,
                     f"{halo} against {target['halo']}")
        keep_out = (x - halo_x, y - halo_y, x + mw + halo_x, y + mh + halo_y)
        intruders = []
        for other, cell in components.items():
            if other == name or cell["location"] is None or cell["master"] not in sizes:
                continue
            cw, ch = sizes[cell["master"]]
            cx, cy = cell["location"]
            if cx < keep_out[2] - 1e-6 and cx + cw > keep_out[0] + 1e-6 and cy < keep_out[3] - 1e-6 and cy + ch > keep_out[1] + 1e-6:
                intruders.append(other)
        checks.check(f"keep-out {name}", not intruders, f"{len(intruders)} cells inside" + (f", such as {intruders[0]}" if intruders else ""))

    # pins
    signal = {n: p for n, p in pins.items() if p["use"] not in ("POWER", "GROUND")}
    supply = {n: p for n, p in pins.items() if p["use"] in ("POWER", "GROUND")}
    off_edge = [n for n, p in signal.items() if p["location"] is None or p["location"][1] > 1.0]
    checks.check("pin edge", not off_edge, f"{len(signal) - len(off_edge)} of {len(signal)} on the {target['pin_edge']} edge" + (f", not {off_edge[0]}" if off_edge else ""))
    west = [n for n, p in signal.items() if n.startswith(target["east_half_pins"]) and p["location"] and p["location"][0] < width / 2]
    checks.check("pin half", not west, "LLR and result pins in the east half" + (f", not {west[0]}" if west else ""))
    off_track = [n for n, p in signal.items() if p["location"] and not on_grid(p["location"][0], target["pitch"][0])]
    checks.check("pin track", not off_track, f"pin offsets on {target['pitch'][0]} um" + (f", not {off_track[0]}" if off_track else ""))
    top = LAYERS.index(target["routing_layers"][1])
    high = [n for n, p in signal.items() if any(LAYERS.index(layer) > top for layer in p["layers"])]
    checks.check("pin layers", not high, f"signal pins at or below {target['routing_layers'][1]}" + (f", not {high[0]}" if high else ""))
    wrong_supply = [n for n, p in supply.items() if set(p["layers"]) != {target["supply_layer"]}]
    checks.check("supply pins", supply and not wrong_supply, f"{sorted(supply)} on {target['supply_layer']}")

    # routing layers of the flow
    low, high_layer = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    layers_ok = (high_layer == target["routing_layers"][1] and low in LAYERS
                 and LAYERS.index(target["lowest_layer"]) <= LAYERS.index(low) <= LAYERS.index(high_layer))
    checks.check("routing layers", layers_ok, f"{low} to {high_layer} against {target['lowest_layer']} to {target['routing_layers'][1]}")

    # scan chains
    chains = trace_chains(components, pins, nets)
    flops = sum(1 for c in components.values() if c["master"].startswith("sg13g2_sdf"))
    limit = min(target["scan_max_length"], int(settings.get("SCAN_MAX_LENGTH", target["scan_max_length"])))
    open_chains = [c[0] for c in chains if c[1] is None]
    checks.check("scan chains", len(chains) == target["scan_chains"] and not open_chains,
                 f"{len(chains)} chains against {target['scan_chains']}" + (f", {open_chains[0]} reaches no scan output" if open_chains else ""))
    longest = max((c[2] for c in chains), default=0)
    checks.check("scan length", longest <= limit, f"longest {longest} flops against {limit}")
    checks.check("scan coverage", sum(c[2] for c in chains) == flops, f"{sum(c[2] for c in chains)} of {flops} scan flops on a chain")

    print(f"{checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
