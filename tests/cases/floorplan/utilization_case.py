#!/usr/bin/env python3
"""Write a copy of a placed DEF whose utilization lies just above or below a
limit, by deleting logic gates and their net connections."""

import argparse
import re
import sys
from pathlib import Path

# gates whose loss breaks no scan chain, clock or macro connection
REMOVABLE = re.compile(r"sg13g2_(a21oi|a22oi|a221oi|o21ai|nand[234]b?|nor[234]b?|and[234]|or[234]|xnor2|xor2)_1$")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in Path(path).read_text().splitlines():
            found = re.match(r"\s*MACRO\s+(\S+)", line)
            if found:
                master = found.group(1)
            found = re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)", line)
            if found and master:
                sizes[master] = float(found.group(1)) * float(found.group(2))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--limit", type=float, required=True)
    parser.add_argument("--side", choices=("above", "below"), required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.def_file).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = [(int(x), int(y), int(count) * int(step))
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    row_height = 3.78
    core_area = (max(x + width for x, _, width in rows) - min(x for x, _, _ in rows)) / scale \
        * ((max(y for _, y, _ in rows) - min(y for _, y, _ in rows)) / scale + row_height)
    sizes = lef_sizes(args.lef)

    start = text.index("\nCOMPONENTS")
    end = text.index("END COMPONENTS", start)
    entries = text[start:end].split(";")
    used = 0.0
    candidates = []
    for index, entry in enumerate(entries):
        found = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if not found:
            continue
        if found.group(2) not in sizes:
            sys.exit(f"no size for {found.group(2)}")
        used += sizes[found.group(2)]
        if REMOVABLE.match(found.group(2)):
            candidates.append((index, found.group(1), sizes[found.group(2)]))

    # just above: within 0.05 points over the limit; just below: under it
    goal = (args.limit + 0.0005 if args.side == "above" else args.limit - 0.0001) * core_area
    removed = set()
    names = set()
    while used > goal and candidates:
        index, name, area = candidates.pop()
        if args.side == "above" and used - area <= args.limit * core_area:
            break
        used -= area
        removed.add(index)
        names.add(name)
    utilization = used / core_area
    if (args.side == "above") != (utilization > args.limit):
        sys.exit(f"could not reach {args.side} {args.limit}: {utilization:.5f}")

    kept = [entry for index, entry in enumerate(entries) if index not in removed]
    components = ";".join(kept)
    components = re.sub(r"COMPONENTS \d+", f"COMPONENTS {len(kept) - 2}", components, count=1)
    body = text[:start] + components + text[end:]

    # connections of the deleted gates leave their nets
    def strip(match):
        return "" if match.group(1) in names else match.group(0)
    nets_start = body.index("\nNETS")
    nets_end = body.index("END NETS", nets_start)
    nets = re.sub(r"\(\s*(\S+)\s+\S+\s*\)", strip, body[nets_start:nets_end])
    Path(args.out).write_text(body[:nets_start] + nets + body[nets_end:])
    print(f"{len(names)} gates deleted, utilization {utilization:.5f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
