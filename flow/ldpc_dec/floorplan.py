#!/usr/bin/env python3
"""Outline, SRAM places and pin places of the ldpc_dec partition."""

import argparse
import math
import re
from pathlib import Path

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
VERTICAL_PITCH = 0.48

# The core was sized for 56% utilization of the release 1.1 netlist and is
# kept as the partition's frozen outline, 240 rows high; later netlists fill
# it more densely.
UTILIZATION = 0.56
CORE_ROWS = 240
EDGE_CHANNEL = 24.0

# Two halos and no more between the posterior SRAMs, so that no sliver of
# row is left between them.
MACRO_GAP = 9.6
CORE_MARGIN_X = 4.8
CORE_MARGIN_Y = 3.78
MACRO_HALO = (4.8, 3.78)
PIN_PITCH = 4.8
PIN_LAYER = "Metal2"

# scan flops replace these after the floorplan, so the outline allows for them
SCAN_TWINS = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
}

MACRO_ROLES = {
    "u_post0": {"orient": "R0", "side": "north", "column": 0},
    "u_post1": {"orient": "R0", "side": "north", "column": 1},
    "u_check": {"orient": "MX", "side": "south", "column": 0},
}

# west to east along the south edge, east of u_check
PIN_GROUPS = [
    ["clk_core", "rst_core_n", "test_mode", "scan_en", "cfg_max_iter", "scan_in", "scan_out"],
    ["llr_valid", "llr_last", "llr_ready", "llr_data"],
    ["res_ready", "res_valid", "res_last", "res_status", "res_data"],
]


def snap_up(value, grid):
    return math.ceil(round(value / grid, 6)) * grid


def liberty_areas(paths):
    areas = {}
    for path in paths:
        text = Path(path).read_text()
        for name, area in re.findall(r"cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^}]*?area\s*:\s*([\d.]+)", text):
            areas[name] = float(area)
    return areas


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_netlist(path, top):
    text = Path(path).read_text()
    body = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule", text, re.S).group(1)
    ports = {}
    for direction, width, names in re.findall(r"\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = (int(x) for x in width[1:-1].split(":"))
                bits = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [name]
            ports[name] = (direction, bits)
    instances = re.findall(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\(", body, re.M)
    instances = [(master, name.lstrip("\\")) for master, name in instances if master not in ("input", "output", "wire", "module", "assign")]
    return ports, instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="ldpc_dec")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    areas = liberty_areas(args.lib)
    sizes = lef_sizes(args.lef)
    ports, instances = read_netlist(args.netlist, args.top)

    # cell and macro area
    macros = {}
    cell_area = 0.0
    scan_area = 0.0
    flops = 0
    for master, name in instances:
        if master in sizes:
            macros[name] = master
            continue
        if master not in areas:
            raise SystemExit(f"no area for {master} ({name})")
        cell_area += areas[master]
        if master in SCAN_TWINS:
            flops += 1
            scan_area += areas[SCAN_TWINS[master]] - areas[master]
    macro_area = sum(sizes[m][0] * sizes[m][1] for m in macros.values())

    placed = {}
    for name, master in macros.items():
        unit = name.split(".")[0]
        if unit not in MACRO_ROLES:
            raise SystemExit(f"macro {name} has no place in this floorplan")
        placed[name] = dict(MACRO_ROLES[unit], master=master, size=sizes[master])
    if len(placed) != len(MACRO_ROLES):
        raise SystemExit(f"expected {len(MACRO_ROLES)} macros, found {sorted(placed)}")

    # The two posterior SRAMs side by side set the width, the area sets the
    # height.
    macro_width = max(p["size"][0] for p in placed.values())
    macro_height = max(p["size"][1] for p in placed.values())
    core_width = snap_up(2 * macro_width + 2 * EDGE_CHANNEL + MACRO_GAP, SITE_WIDTH)
    total_area = cell_area + scan_area + macro_area
    core_height = CORE_ROWS * ROW_HEIGHT
    die_width = snap_up(core_width + 2 * CORE_MARGIN_X, VERTICAL_PITCH)
    die_height = snap_up(core_height + 2 * CORE_MARGIN_Y, ROW_HEIGHT)
    core = (CORE_MARGIN_X, CORE_MARGIN_Y, CORE_MARGIN_X + core_width, CORE_MARGIN_Y + core_height)
    utilization = total_area / (core_width * core_height)

    # macros flush with the core's north and south edges
    for name, place in placed.items():
        width, height = place["size"]
        x = core[0] + EDGE_CHANNEL + place["column"] * (macro_width + MACRO_GAP)
        x = snap_up(x, SITE_WIDTH)
        if place["side"] == "north":
            y = core[3] - height
        else:
            y = core[1]
        place["location"] = (round(x, 3), round(y, 3))

    # pins on the south edge, east of u_check
    check = next(p for n, p in placed.items() if n.startswith("u_check"))
    first_x = snap_up(max(check["location"][0] + check["size"][0], die_width / 2) + PIN_PITCH, VERTICAL_PITCH)
    names = []
    for group in PIN_GROUPS:
        for port in group:
            if port not in ports:
                raise SystemExit(f"port {port} is not in the netlist")
            names.extend(ports[port][1])
        names.append(None)
    missing = [p for p in ports if not any(p in g for g in PIN_GROUPS)]
    if missing:
        raise SystemExit(f"ports without a place: {missing}")
    pins = []
    x = first_x
    for name in names[:-1]:
        if name is not None:
            pins.append((name, round(x, 3)))
        x += PIN_PITCH
    if x > die_width - EDGE_CHANNEL:
        raise SystemExit(f"pins run to {x:.2f} um, past the east edge")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "floorplan.mk").write_text(
        f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}\n"
        f"export CORE_AREA = {core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}\n"
        f"export MACRO_PLACE_HALO = {MACRO_HALO[0]} {MACRO_HALO[1]}\n"
    )
    lines = [
        f"set floorplan_die {{0 0 {die_width:.3f} {die_height:.3f}}}",
        f"set floorplan_core {{{core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}}}",
        f"set floorplan_pin_layer {PIN_LAYER}",
        f"set floorplan_halo {{{MACRO_HALO[0]} {MACRO_HALO[1]}}}",
        "set floorplan_macros {",
    ]
    for name, place in sorted(placed.items()):
        lines.append(f"  {{{name} {place['orient']} {place['location'][0]:.3f} {place['location'][1]:.3f} {place['side']}}}")
    lines.append("}")
    lines.append("set floorplan_pins {")
    for name, x in pins:
        lines.append(f"  {{{{{name}}} {x:.3f}}}")
    lines.append("}")
    (out / "floorplan.tcl").write_text("\n".join(lines) + "\n")

    report = [
        f"standard cells        {cell_area:12.1f} um2",
        f"scan flop growth      {scan_area:12.1f} um2 ({flops} flops)",
        f"macros                {macro_area:12.1f} um2 ({len(macros)})",
        f"total                 {total_area:12.1f} um2",
        f"core width            {core_width:12.3f} um = 2 x {macro_width} + 2 x {EDGE_CHANNEL} + {MACRO_GAP}, on {SITE_WIDTH}",
        f"core height           {core_height:12.3f} um = {CORE_ROWS} rows of {ROW_HEIGHT}",
        f"die                   {die_width:.3f} x {die_height:.3f} um",
        f"utilization           {utilization:12.4f} (plan {UTILIZATION})",
        f"pins                  {len(pins)} from x = {first_x:.3f} at {PIN_PITCH} um",
    ]
    for name, place in sorted(placed.items()):
        report.append(f"{name:22s}{place['orient']} at {place['location'][0]:.3f} {place['location'][1]:.3f}")
    (out / "floorplan.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
