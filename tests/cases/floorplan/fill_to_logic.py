#!/usr/bin/env python3
"""Write a copy of a routed DEF in which fill cells have become logic gates of
the same footprint, so that its utilization without physical cells lies just
above a bound."""

import argparse
import math
import re
import sys
from pathlib import Path

FILL = "sg13g2_fill_8"
LOGIC = "sg13g2_xor2_1"

# The physical cells are taken from their LEF class here, apart from the
# rule of the checks, so that a wrong rule there shows.
PHYSICAL_CLASSES = ("CORE SPACER", "CORE ANTENNACELL", "CORE WELLTAP", "ENDCAP")


def read_lefs(paths):
    macros = {}
    site_height = None
    for path in paths:
        text = Path(path).read_text()
        site = re.search(r"^SITE\s+CoreSite\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M)
        if site:
            site_height = float(site.group(2))
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([^;]+);", body)
            if not size or not kind:
                sys.exit(f"{path}: macro {name} has no SIZE or CLASS")
            macros[name] = {
                "area": float(size.group(1)) * float(size.group(2)),
                "physical": " ".join(kind.group(1).split()).startswith(PHYSICAL_CLASSES),
            }
    if site_height is None:
        sys.exit("no CoreSite in the LEF files")
    return macros, site_height


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--bound", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    macros, site_height = read_lefs(args.lef)
    for master in (FILL, LOGIC):
        if master not in macros:
            sys.exit(f"no LEF macro {master}")
    if not macros[FILL]["physical"] or macros[LOGIC]["physical"] or macros[FILL]["area"] != macros[LOGIC]["area"]:
        sys.exit(f"{FILL} and {LOGIC} must be a physical cell and a logic cell of one footprint")

    lines = Path(args.def_file).read_text().split("\n")
    scale = None
    rows = []
    for line in lines:
        found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if found:
            scale = float(found.group(1))
        found = re.match(r"ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", line)
        if found:
            x, y, count, step = (int(value) for value in found.groups())
            rows.append((x, y, count * step))
    if scale is None or not rows:
        sys.exit(f"{args.def_file}: no UNITS line or no rows")
    core_area = (max(x + width for x, _, width in rows) - min(x for x, _, _ in rows)) / scale \
        * ((max(y for _, y, _ in rows) - min(y for _, y, _ in rows)) / scale + site_height)

    start = lines.index(next(line for line in lines if line.startswith("COMPONENTS ")))
    end = lines.index("END COMPONENTS", start)
    used = 0.0
    fills = []
    for number in range(start + 1, end):
        found = re.match(r"\s*- (\S+) (\S+) ", lines[number])
        if not found:
            sys.exit(f"{args.def_file}:{number + 1}: unparsed component line")
        master = found.group(2)
        if master not in macros:
            sys.exit(f"no LEF macro {master}")
        if not macros[master]["physical"]:
            used += macros[master]["area"]
        if master == FILL:
            fills.append(number)

    # just above: within 0.05 points over the bound
    area = macros[FILL]["area"]
    needed = math.floor((args.bound * core_area - used) / area) + 1
    if needed < 1 or needed > len(fills):
        sys.exit(f"utilization {used / core_area:.5f}: {needed} of {len(fills)} {FILL} cells would be needed")
    utilization = (used + needed * area) / core_area
    if not args.bound < utilization <= args.bound + 0.0005:
        sys.exit(f"could not reach just above {args.bound}: {utilization:.5f}")

    for number in fills[:needed]:
        lines[number] = lines[number].replace(f" {FILL} ", f" {LOGIC} ", 1)
    Path(args.out).write_text("\n".join(lines))
    print(f"{needed} of {len(fills)} {FILL} made {LOGIC}, utilization {used / core_area:.5f} to {utilization:.5f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
