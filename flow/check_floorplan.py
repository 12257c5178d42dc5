#!/usr/bin/env python3
"""Placed or routed DEF and flow settings against the floorplan and scan targets."""

import argparse
import re
import sys
from pathlib import Path

# the area breakdown's physical cells and the netlist scan trace's buffers
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "checks"))
from area_breakdown import PHYSICAL  # noqa: E402
from scan_chains import BUFFER, INVERTER  # noqa: E402

TARGETS = {
    "ldpc_dec": {
        "utilization": 0.56,
        "core_rows": 240,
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
    "bukoba_rx": {
        "partition": "ldpc_dec",
        "partitions": {
            "u_dec0": {"orientation": "N", "quadrant": ("north", "west")},
            "u_dec1": {"orientation": "FN", "quadrant": ("north", "east")},
            "u_dec2": {"orientation": "FS", "quadrant": ("south", "west")},
            "u_dec3": {"orientation": "S", "quadrant": ("south", "east")},
        },
        "channel": 50.0,
        "band_height": (250.0, 350.0),
        "flow_order": [("u_fe_rx", "u_llr_fifo"), ("u_deint", "u_deal"), ("u_collect", "u_apb", "u_cfg_sync", "u_stat_sync")],
        "centre_macros": ("u_deint.u_bank0.u_mem", "u_deint.u_bank1.u_mem"),
        "centre_tolerance": 0.1,
        "halo": (4.8, 3.78),
        "pin_sides": {"fe_": "west", "mac_": "east", "apb_": "east", "clk_core": "east"},
        "supply_layer": "TopMetal2",
        "pitch": (0.48, 0.42),
        "routing_layers": ("Metal2", "TopMetal1"),
        "lowest_layer": "Metal1",
        "scan_chains": 72,
        "own_chains": 8,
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


def section(text, name, path):
    match = re.search(r"^" + name + r"\s+(\d+)\s*;(.*?)^END " + name, text, re.S | re.M)
    if not match:
        raise SystemExit(f"{path}: no {name} section")
    entries = [entry for entry in match.group(2).split(";") if entry.strip()]
    if len(entries) != int(match.group(1)):
        raise SystemExit(f"{path}: {len(entries)} entries in {name} against {match.group(1)} declared")
    return entries


# A net's connections stand before its first option. The wiring of a routed
# DEF follows as options and holds coordinate pairs that look like them.
NET_HEAD = re.compile(r"\s*-\s+(\S+)\s*((?:(?:MUSTJOIN\s*)?\(\s*[^()\s]+\s+[^()\s]+(?:\s+\+\s+SYNTHESIZED)?\s*\)\s*)*)(?=\+|$)")
CONNECTION = re.compile(r"\(\s*([^()\s]+)\s+([^()\s]+)")


def read_def(path):
    text = Path(path).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / scale for v in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    rows = []
    for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        rows.append((float(x) / scale, float(y) / scale, int(count) * float(step) / scale))
    components = {}
    for entry in section(text, "COMPONENTS", path):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            raise SystemExit(f"{path}: unparsed component {entry.strip()[:80]}")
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
    for entry in section(text, "PINS", path):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not match:
            raise SystemExit(f"{path}: unparsed pin {entry.strip()[:80]}")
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
    for entry in section(text, "NETS", path):
        match = NET_HEAD.match(entry)
        if not match:
            raise SystemExit(f"{path}: unparsed net {entry.strip()[:80]}")
        terminals = [(unescape(owner), pin) for owner, pin in CONNECTION.findall(match.group(2))]
        strangers = [owner for owner, _ in terminals if owner != "PIN" and owner not in components]
        if strangers:
            raise SystemExit(f"{path}: net {match.group(1)} connects {strangers[0]}, which is no component")
        nets[unescape(match.group(1))] = terminals
    return die, rows, components, pins, nets


def read_settings(config):
    settings = {}
    for name, value in re.findall(r"^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", Path(config).read_text(), re.M):
        settings[name] = value
    return settings


class Checks:
    def __init__(self, open_items=None):
        self.passed = 0
        self.failed = 0
        self.open = 0
        self.open_items = dict(open_items or {})

    def check(self, name, ok, detail, value=None):
        bound, reason = self.open_items.pop(name, (None, None))
        if ok and reason is not None:
            print(f"FAIL {name}: {detail}, but listed open")
            self.failed += 1
        elif ok:
            print(f"PASS {name}: {detail}")
            self.passed += 1
        elif reason is not None and bound is not None and (value is None or value > bound):
            print(f"FAIL {name}: {detail}, over the {bound} that its open item allows")
            self.failed += 1
        elif reason is not None:
            print(f"OPEN {name}: {detail} ({reason})")
            self.open += 1
        else:
            print(f"FAIL {name}: {detail}")
            self.failed += 1

    def finish(self):
        # an open item that names no check is a stale list
        for name in self.open_items:
            print(f"FAIL {name}: listed open, but no such check ran")
            self.failed += 1


def read_open(path):
    # name, an optional "up to" bound on the figure, two spaces, the reason
    items = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        head, _, reason = line.partition("  ")
        found = re.fullmatch(r"(\S+)(?: up to (\d+(?:\.\d+)?))?", head.strip())
        if not found or not reason.strip():
            raise SystemExit(f"{path}:{number}: an open item needs a check name, an optional bound, two spaces and its reason")
        items[found.group(1)] = (float(found.group(2)) if found.group(2) else None, reason.strip())
    return items


def on_grid(value, pitch):
    return abs(value / pitch - round(value / pitch)) < 1e-6


def trace_chains(components, pins, nets, partition=None):
    drivers = {}
    loads = {}
    for net, terminals in nets.items():
        for owner, pin in terminals:
            if owner == "PIN":
                continue
            loads.setdefault(net, []).append((owner, pin))
            drivers.setdefault((owner, pin), net)
    # The scan flops, partition inputs or scan outputs that a net reaches
    # through buffers and inverters. Timing repair can leave a chain on an
    # inverter pair of the functional logic, so the parity is carried along.
    def next_hops(net):
        found = []
        stack = [(net, False)]
        seen = set()
        while stack:
            current, inverted = stack.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            found.extend(("port", inverted, pin) for owner, pin in nets.get(current, []) if owner == "PIN" and pin.startswith("scan_out["))
            for owner, pin in loads.get(current, []):
                master = components[owner]["master"]
                if pin == "SCD":
                    found.append(("flop", inverted, owner))
                elif master == partition and pin.startswith("scan_in["):
                    found.append(("partition", inverted, owner, pin))
                elif BUFFER.match(master) and pin == "A":
                    stack.append((drivers.get((owner, "X")), inverted))
                elif INVERTER.match(master) and pin == "A":
                    stack.append((drivers.get((owner, "Y")), not inverted))
        return found

    chains = []
    inputs = sorted((p for p in pins if p.startswith("scan_in[")), key=lambda p: int(p[8:-1]))
    pin_net = {pin: net for net, terminals in nets.items() for owner, pin in terminals if owner == "PIN"}
    for port in inputs:
        net = pin_net.get(port)
        length = 0
        end = None
        through = []
        inverted = False
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            hops = next_hops(net)
            if len(hops) != 1:
                break
            hop = hops[0]
            inverted ^= hop[1]
            if hop[0] == "port":
                end = hop[2]
                break
            if hop[0] == "flop":
                length += 1
                net = drivers.get((hop[2], "Q"))
            else:
                through.append(hop[2])
                net = drivers.get((hop[2], hop[3].replace("scan_in", "scan_out")))
        chains.append((port, end, length, through, inverted))
    return chains


def check_partition(target, die, rows, components, pins, nets, sizes, settings, checks):
    width = die[2] - die[0]

    # utilization of the core, macros included and physical cells left out
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[0] + r[2] for r in rows), max(r[1] for r in rows) + 3.78)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    unknown = sorted({c["master"] for c in components.values() if c["master"] not in sizes})
    areas = [(sizes[c["master"]][0] * sizes[c["master"]][1], bool(PHYSICAL.fullmatch(c["master"])))
             for c in components.values() if c["master"] in sizes]
    used = sum(area for area, physical in areas if not physical)
    physical_cells = sum(1 for _, physical in areas if physical)
    utilization = used / core_area
    # the rows of release 1.1, which 56% utilization of that netlist gave
    core_rows = round((core[3] - core[1]) / 3.78)
    checks.check("core rows", core_rows == target["core_rows"], f"{core_rows} against {target['core_rows']}")
    if unknown:
        checks.failed += 1
        print(f"FAIL utilization: no size for {unknown[:3]}")
    else:
        print(f"utilization {utilization:.4f} without physical cells ({physical_cells:,} physical cells left out"
              + (f", {sum(area for area, _ in areas) / core_area:.4f} with them)" if physical_cells else ")"))
        checks.check("utilization", utilization <= target["utilization"],
                     f"{utilization:.4f} against at most {target['utilization']}", value=utilization)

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
    inverting = [c[0] for c in chains if c[1] is not None and c[4]]
    checks.check("scan chains", len(chains) == target["scan_chains"] and not open_chains and not inverting,
                 f"{len(chains)} chains against {target['scan_chains']}" + (f", {open_chains[0]} reaches no scan output" if open_chains else "")
                 + (f", {inverting[0]} inverts" if inverting else ""))
    longest = max((c[2] for c in chains), default=0)
    checks.check("scan length", longest <= limit, f"longest {longest} flops against {limit}")
    checks.check("scan coverage", sum(c[2] for c in chains) == flops, f"{sum(c[2] for c in chains)} of {flops} scan flops on a chain")


def check_top(target, die, rows, components, pins, nets, sizes, settings, checks):
    width, height = die[2] - die[0], die[3] - die[1]

    # partitions: quadrant and orientation
    boxes = {}
    for name, rule in target["partitions"].items():
        block = components.get(name)
        if block is None or block["location"] is None or block["master"] not in sizes:
            checks.check(f"partition {name}", False, "not placed")
            continue
        bw, bh = sizes[block["master"]]
        x, y = block["location"]
        boxes[name] = (x, y, x + bw, y + bh)
        side = "north" if y + bh / 2 > height / 2 else "south"
        column = "east" if x + bw / 2 > width / 2 else "west"
        checks.check(f"orientation {name}", block["orientation"] == rule["orientation"],
                     f"{block['orientation']} against {rule['orientation']}")
        checks.check(f"quadrant {name}", (side, column) == rule["quadrant"],
                     f"{side}-{column} against {'-'.join(rule['quadrant'])}")
    if len(boxes) != len(target["partitions"]):
        return

    # the band between the north and south partitions
    north = [box for name, box in boxes.items() if target["partitions"][name]["quadrant"][0] == "north"]
    south = [box for name, box in boxes.items() if target["partitions"][name]["quadrant"][0] == "south"]
    band = (max(box[3] for box in south), min(box[1] for box in north))
    low, high = target["band_height"]
    checks.check("band", low <= band[1] - band[0] <= high,
                 f"{band[1] - band[0]:.2f} um high from {band[0]:.2f} to {band[1]:.2f}, against {low:.0f} to {high:.0f}")

    # every top cell in the band, none in a channel
    cells = {n: c for n, c in components.items()
             if c["location"] is not None and c["master"] in sizes and c["master"] != target["partition"]}
    outside = []
    for name, cell in cells.items():
        cw, ch = sizes[cell["master"]]
        if cell["location"][1] < band[0] - 1e-6 or cell["location"][1] + ch > band[1] + 1e-6:
            outside.append(name)
    physical = sum(1 for cell in cells.values() if PHYSICAL.fullmatch(cell["master"]))
    checks.check("band cells", not outside, f"{len(cells) - len(outside)} of {len(cells)} top cells and macros in the band"
                 + (f" ({physical:,} physical)" if physical else "") + (f", not {outside[0]}" if outside else ""))
    for row, names in (("north", ("u_dec0", "u_dec1")), ("south", ("u_dec2", "u_dec3"))):
        west, east = boxes[names[0]], boxes[names[1]]
        gap = east[0] - west[2]
        channel = (west[2], max(west[1], east[1]), east[0], min(west[3], east[3]))
        inside = [n for n, c in cells.items()
                  if channel[0] - 1e-6 < c["location"][0] < channel[2] and channel[1] - 1e-6 < c["location"][1] < channel[3]]
        checks.check(f"channel {row}", 0 <= gap <= target["channel"] and not inside,
                     f"{gap:.2f} um wide against {target['channel']}, {len(inside)} cells in it")

    # data flow from west to east along the band
    centres = {}
    for group in target["flow_order"]:
        for unit in group:
            xs = [c["location"][0] + sizes[c["master"]][0] / 2 for n, c in cells.items() if n.startswith(unit + ".")]
            centres[unit] = sum(xs) / len(xs) if xs else None
    missing = [unit for unit, x in centres.items() if x is None]
    ordered = not missing and all(
        max(centres[u] for u in before) < min(centres[u] for u in after)
        for before, after in zip(target["flow_order"], target["flow_order"][1:]))
    checks.check("data flow", ordered, ", ".join(f"{u} {x:.0f}" if x is not None else f"{u} none"
                                                 for u, x in sorted(centres.items(), key=lambda item: item[1] or 0)))
    banks = [components.get(name) for name in target["centre_macros"]]
    if all(bank and bank["location"] for bank in banks):
        middle = sum(bank["location"][0] + sizes[bank["master"]][0] / 2 for bank in banks) / len(banks)
        checks.check("centre", abs(middle - width / 2) <= target["centre_tolerance"] * width,
                     f"deinterleaver banks centred at {middle:.1f} um, die centre {width / 2:.1f} um")
    else:
        checks.check("centre", False, "deinterleaver banks not placed")

    # halo of the top's own SRAMs
    halo_x, halo_y = target["halo"]
    for name in target["centre_macros"]:
        halo = components.get(name, {}).get("halo")
        checks.check(f"halo {name}", halo is not None and min(halo[0], halo[2]) >= halo_x - 1e-6 and min(halo[1], halo[3]) >= halo_y - 1e-6,
                     f"{halo} against {target['halo']}")

    # pins: edges, band and track
    signal = {n: p for n, p in pins.items() if p["use"] not in ("POWER", "GROUND")}
    supply = {n: p for n, p in pins.items() if p["use"] in ("POWER", "GROUND")}
    edge = {}
    for name, pin in signal.items():
        if pin["location"] is None:
            edge[name] = None
        elif pin["location"][0] < 1.0:
            edge[name] = "west"
        elif pin["location"][0] > width - 1.0:
            edge[name] = "east"
        else:
            edge[name] = "other"
    for prefix, side in target["pin_sides"].items():
        group = [n for n in signal if n == prefix or (prefix.endswith("_") and n.startswith(prefix))]
        wrong = [n for n in group if edge[n] != side]
        checks.check(f"pin side {prefix}*" if prefix.endswith("_") else f"pin side {prefix}", group and not wrong,
                     f"{len(group) - len(wrong)} of {len(group)} on the {side} edge" + (f", not {wrong[0]}" if wrong else ""))
    off_band = [n for n, p in signal.items() if edge[n] not in ("west", "east") or not band[0] <= p["location"][1] <= band[1]]
    checks.check("pin band", not off_band, f"{len(signal) - len(off_band)} of {len(signal)} on the west or east edge within the band"
                 + (f", not {off_band[0]}" if off_band else ""))
    off_track = [n for n, p in signal.items() if p["location"] and not on_grid(p["location"][1], target["pitch"][1])]
    checks.check("pin track", not off_track, f"pin offsets on {target['pitch'][1]} um" + (f", not {off_track[0]}" if off_track else ""))
    top = LAYERS.index(target["routing_layers"][1])
    high_pins = [n for n, p in signal.items() if any(LAYERS.index(layer) > top for layer in p["layers"])]
    checks.check("pin layers", not high_pins, f"signal pins at or below {target['routing_layers'][1]}" + (f", not {high_pins[0]}" if high_pins else ""))
    wrong_supply = [n for n, p in supply.items() if set(p["layers"]) != {target["supply_layer"]}]
    checks.check("supply pins", supply and not wrong_supply, f"{sorted(supply)} on {target['supply_layer']}")

    # routing layers of the flow
    low_layer, high_layer = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    layers_ok = (high_layer == target["routing_layers"][1] and low_layer in LAYERS
                 and LAYERS.index(target["lowest_layer"]) <= LAYERS.index(low_layer) <= LAYERS.index(high_layer))
    checks.check("routing layers", layers_ok, f"{low_layer} to {high_layer} against {target['lowest_layer']} to {target['routing_layers'][1]}")

    # scan chains: the partitions' pass through, the top's own stay short
    chains = trace_chains(components, pins, nets, target["partition"])
    open_chains = [c[0] for c in chains if c[1] is None]
    inverting = [c[0] for c in chains if c[1] is not None and c[4]]
    checks.check("scan chains", len(chains) == target["scan_chains"] and not open_chains and not inverting,
                 f"{len(chains)} chains against {target['scan_chains']}" + (f", {open_chains[0]} reaches no scan output" if open_chains else "")
                 + (f", {inverting[0]} inverts" if inverting else ""))
    own = [c for c in chains if not c[3]]
    mixed = [c[0] for c in chains if c[3] and c[2]]
    checks.check("scan own chains", len(own) == target["own_chains"] and not mixed,
                 f"{len(own)} chains of top flops alone against {target['own_chains']}" + (f", {mixed[0]} mixes top and partition flops" if mixed else ""))
    limit = min(target["scan_max_length"], int(settings.get("SCAN_MAX_LENGTH", target["scan_max_length"])))
    longest = max((c[2] for c in own), default=0)
    checks.check("scan length", longest <= limit, f"longest own chain {longest} flops against {limit}")
    flops = sum(1 for c in components.values() if c["master"].startswith("sg13g2_sdf"))
    checks.check("scan coverage", sum(c[2] for c in chains) == flops, f"{sum(c[2] for c in chains)} of {flops} top scan flops on a chain")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--open", help="checks that are listed open, one a line: name, two spaces, reason")
    args = parser.parse_args()

    target = TARGETS[args.level]
    print(f"def {args.def_file}")
    print(f"settings {args.config}")
    print(f"lef {' '.join(args.lef)}")
    die, rows, components, pins, nets = read_def(args.def_file)
    sizes = lef_sizes(args.lef)
    settings = read_settings(args.config)
    checks = Checks(read_open(args.open) if args.open else None)

    # outline on the track pitches
    width, height = die[2] - die[0], die[3] - die[1]
    checks.check("outline", on_grid(width, target["pitch"][0]) and on_grid(height, target["pitch"][1]),
                 f"{width:.3f} x {height:.3f} um on {target['pitch'][0]} x {target['pitch'][1]}")

    if args.level == "ldpc_dec":
        check_partition(target, die, rows, components, pins, nets, sizes, settings, checks)
    else:
        check_top(target, die, rows, components, pins, nets, sizes, settings, checks)

    checks.finish()
    print(f"{checks.passed} passed, {checks.open} open, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
