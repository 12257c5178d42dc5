#!/usr/bin/env python3
"""Print the ECO's change list with one more spare line, naming the first
spare gate of the base DEF that the list does not use, and with the summary's
gate count raised to match."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--changes", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()

    lines = Path(args.changes).read_text().splitlines()
    spares = [number for number, line in enumerate(lines) if line.startswith("spare ")]
    if not spares:
        sys.exit(f"{args.changes} lists no spare cell")
    used = {lines[number].split()[1] for number in spares}

    # spare gates only, not the ties of their clusters
    unused = None
    in_components = False
    for line in open(args.def_file):
        if line.startswith("COMPONENTS "):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = re.match(r"\s*- (spare_lane(\d+)_\d+_\d+) (\S+) ", line)
            if match and match.group(1) not in used:
                unused = match
                break
    if unused is None:
        sys.exit(f"{args.def_file} holds no spare gate that {args.changes} leaves unused")

    name, lane, master = unused.groups()
    gate = int(lines[spares[-1]].split()[4]) + 1
    lines.insert(spares[-1] + 1, f"spare {name} {master} gate {gate} lane {lane}")
    summary = [number for number, line in enumerate(lines) if line.startswith("summary ")]
    if len(summary) != 1:
        sys.exit(f"{args.changes} holds {len(summary)} summary lines")
    lines[summary[0]] = re.sub(r" gates (\d+) ", lambda count: f" gates {int(count.group(1)) + 1} ", lines[summary[0]])
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
