#!/usr/bin/env python3
"""Outline, macro places and pin places of the bukoba_rx top."""

import argparse
import math
import re
from pathlib import Path

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
TRACK_X = 0.48
TRACK_Y = 0.42

# Four partitions round a west-to-east band. The channel between the west
# and east partitions stays under the 50 um that the specification allows.
BAND_ROWS = 80
CHANNEL = 30.72
EDGE_X = 20.16
EDGE_Y = 18.9
CORE_MARGIN_X = 10.08
CORE_MARGIN_Y = 3.78

# one empty row along each partition edge keeps its pins clear of cells
BAND_KEEPOUT_ROWS = 1

SRAM_GAP = 19.2
SRAM_HALO = (4.8, 3.78)
# A rail that ends in the SRAM halo gets no via to the straps, so the rows
# stop one row short of it.
ROW_HALO = (4.8, 7.56)
PIN_LAYER = "Metal3"
PIN_MARGIN = 4.2

# quadrant and orientation of each partition, so that its south-edge LLR
# and result pins face the band and the centre
PARTITIONS = {
    "u_dec0": ("north", "west", "R0"),
    "u_dec1": ("north", "east", "MY"),
    "u_dec2": ("south", "west", "MX"),
    "u_dec3": ("south", "east", "R180"),
}
SRAMS = {
    "u_deint.u_bank0": ("west", "R0"),
    "u_deint.u_bank1": ("east", "R0"),
}

# pins from north to south on each edge; scan groups are filled in from the
# partitions that each scan port reaches
WEST_GROUPS = [
    ["scan:u_dec0"],
    ["clk_fe", "rst_fe_n", "fe_valid", "fe_start", "fe_data"],
    ["scan_en", "test_mode", "scan:west"],
    ["scan:u_dec2"],
]
EAST_GROUPS = [
    ["scan:u_dec1"],
    ["clk_core", "rst_core_n", "mac_ready", "mac_valid", "mac_last", "mac_status", "mac_data"],
    ["clk_apb", "rst_apb_n", "apb_psel", "apb_penable", "apb_pwrite", "apb_paddr", "apb_pwdata",
     "apb_prdata", "apb_pready", "apb_pslverr", "apb_irq"],
    ["scan:east"],
    ["scan:u_dec3"],
]


def snap(value, grid):
    return round(round(value / grid) * grid, 3)


def snap_down(value, grid):
    return round(math.floor(round(value / grid, 6)) * grid, 3)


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
    instances = {}
    for master, name, connections in re.findall(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", body, re.M | re.S):
        if master in ("input", "output", "wire", "module", "assign"):
            continue
        instances[name.lstrip("\\")] = (master, connections)
    return ports, instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="bukoba_rx")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    ports, instances = read_netlist(args.netlist, args.top)
    macros = {name: master for name, (master, _) in instances.items() if master in sizes}

    partitions = {name: macros[name] for name in PARTITIONS if name in macros}
    srams = {}
    for name, master in macros.items():
        unit = name.rsplit(".", 1)[0]
        if unit in SRAMS:
            srams[name] = (unit, master)
        elif name not in PARTITIONS:
            raise SystemExit(f"macro {name} has no place in this floorplan")
    if len(partitions) != len(PARTITIONS) or len(srams) != len(SRAMS):
        raise SystemExit(f"expected {sorted(PARTITIONS)} and {sorted(SRAMS)}, found {sorted(macros)}")

    # Two partitions and the channel set the width, two partitions and the
    # band the height.
    part_width, part_height = {sizes[m] for m in partitions.values()}.pop()
    band_height = BAND_ROWS * ROW_HEIGHT
    die_width = snap(2 * EDGE_X + 2 * part_width + CHANNEL, TRACK_X)
    die_height = snap(2 * EDGE_Y + 2 * part_height + band_height, TRACK_Y)
    core = (CORE_MARGIN_X, CORE_MARGIN_Y, die_width - CORE_MARGIN_X, die_height - CORE_MARGIN_Y)
    band = (EDGE_Y + part_height, EDGE_Y + part_height + band_height)
    if abs((band[0] - core[1]) / ROW_HEIGHT - round((band[0] - core[1]) / ROW_HEIGHT)) > 1e-6:
        raise SystemExit(f"band at {band[0]:.3f} um is off the rows")

    placed = []
    columns = {"west": EDGE_X, "east": EDGE_X + part_width + CHANNEL}
    rows = {"south": EDGE_Y, "north": band[1]}
    for name, (side, column, orientation) in PARTITIONS.items():
        placed.append((name, orientation, columns[column], rows[side]))

    # SRAMs side by side across the middle of the band, pins down towards
    # the dealer below them
    sram_width, sram_height = {sizes[m] for _, m in srams.values()}.pop()
    centre_x = die_width / 2
    sram_x = {
        "west": snap(centre_x - SRAM_GAP / 2 - sram_width, SITE_WIDTH),
        "east": snap(centre_x + SRAM_GAP / 2, SITE_WIDTH),
    }
    middle = (band[0] + band[1]) / 2 - sram_height / 2
    sram_y = round(core[1] + snap_down(middle - core[1], ROW_HEIGHT), 3)
    for name, (unit, master) in sorted(srams.items()):
        column, orientation = SRAMS[unit]
        placed.append((name, orientation, sram_x[column], sram_y))

    # scan ports by the partition that they reach
    owner = {}
    for name in PARTITIONS:
        connections = instances[name][1]
        for port in re.findall(r"\b(scan_(?:in|out)\[\d+\])", connections):
            owner[port] = name
    top_chains = [bit for bit in ports.get("scan_in", ("", []))[1] if bit not in owner]
    half = (len(top_chains) + 1) // 2
    for index, bit in enumerate(top_chains):
        side = "west" if index < half else "east"
        owner[bit] = side
        owner[bit.replace("scan_in", "scan_out")] = side

    def expand(group):
        names = []
        for entry in group:
            if entry.startswith("scan:"):
                key = entry[5:]
                for base in ("scan_in", "scan_out"):
                    names.extend(bit for bit in ports[base][1] if owner.get(bit) == key)
            else:
                if entry not in ports:
                    raise SystemExit(f"port {entry} is not in the netlist")
                names.extend(ports[entry][1])
        return names

    pins = []
    low, high = band[0] + PIN_MARGIN, band[1] - PIN_MARGIN
    for edge, groups, x in (("west", WEST_GROUPS, 0.0), ("east", EAST_GROUPS, die_width)):
        names = []
        for group in groups:
            names.extend(expand(group))
            names.append(None)
        names = names[:-1]
        pitch = snap_down((high - low) / max(len(names) - 1, 1), TRACK_Y)
        if pitch < 2 * TRACK_Y:
            raise SystemExit(f"{len(names)} places on the {edge} edge leave a pitch of {pitch} um")
        y = snap((low + high) / 2 + pitch * (len(names) - 1) / 2, TRACK_Y)
        for name in names:
            if name is not None:
                pins.append((name, edge, x, y))
            y = round(y - pitch, 3)
        print(f"{edge} edge: {sum(1 for n in names if n)} pins at {pitch} um")
    placed_names = {p[0] for p in pins}
    missing = [bit for _, bits in ports.values() for bit in bits if bit not in placed_names]
    if missing:
        raise SystemExit(f"ports without a place: {missing[:5]}")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "floorplan.mk").write_text(
        f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}\n"
        f"export CORE_AREA = {core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}\n"
        f"export MACRO_PLACE_HALO = {SRAM_HALO[0]} {SRAM_HALO[1]}\n"
    )
    keepout = BAND_KEEPOUT_ROWS * ROW_HEIGHT
    lines = [
        f"set floorplan_die {{0 0 {die_width:.3f} {die_height:.3f}}}",
        f"set floorplan_band {{{band[0] + keepout:.3f} {band[1] - keepout:.3f}}}",
        f"set floorplan_pin_layer {PIN_LAYER}",
        f"set floorplan_halo {{{SRAM_HALO[0]} {SRAM_HALO[1]}}}",
        f"set floorplan_row_halo {{{ROW_HALO[0]} {ROW_HALO[1]}}}",
        "set floorplan_macros {",
    ]
    for name, orientation, x, y in placed:
        lines.append(f"  {{{name} {orientation} {x:.3f} {y:.3f}}}")
    lines.append("}")
    lines.append("set floorplan_pins {")
    for name, edge, x, y in pins:
        lines.append(f"  {{{{{name}}} {x:.3f} {y:.3f}}}")
    lines.append("}")
    (out / "floorplan.tcl").write_text("\n".join(lines) + "\n")

    report = [
        f"die                   {die_width:.3f} x {die_height:.3f} um",
        f"width                 2 x {EDGE_X} + 2 x {part_width} + {CHANNEL}",
        f"height                2 x {EDGE_Y} + 2 x {part_height} + {BAND_ROWS} rows of {ROW_HEIGHT}",
        f"band                  {band[0]:.3f} to {band[1]:.3f} um",
        f"top's own chains      {len(top_chains)}",
    ]
    for name, orientation, x, y in placed:
        report.append(f"{name:22s}{orientation} at {x:.3f} {y:.3f}")
    (out / "floorplan.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
