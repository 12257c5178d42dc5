#!/usr/bin/env python3
"""Antenna ratios of a merged GDS with no credit for diodes that only a higher
metal joins.

The kit's antenna deck lets a net pass once any diode touches it, even where
the diode is reached only through a metal above the one being judged. Across
a hardened partition's edge that hides real faults, so this copy of the deck
counts a diode only where it is joined below the judged layer. The copy is
written beside the report at run time, never into the project.
"""

import argparse
import os
import pathlib
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

# each edit must match the kit's deck exactly once
EDITS = [
    ("area(d) > 0.16 ? 1 : 0", "0"),
    ("{ var => eval(layer.to_s) }", '{ "d" => diode, var => eval(layer.to_s) }'),
    ("\"put('#{ratio_name}', area(#{var}) / area)\"",
     "\"put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)\""),
]


def strict_deck(kit_deck, out):
    text = kit_deck.read_text()
    for old, new in EDITS:
        if text.count(old) != 1:
            sys.exit(f"FAIL deck: '{old}' found {text.count(old)} times in {kit_deck}, expected once")
        text = text.replace(old, new)
    lines = []
    replaced = 0
    for line in text.splitlines():
        if line.strip().startswith("script_dir = "):
            line = f"  script_dir = '{kit_deck.parent}'"
            replaced += 1
        lines.append(line)
    if replaced != 1:
        sys.exit(f"FAIL deck: script_dir set {replaced} times in {kit_deck}, expected once")
    out.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    kit_deck = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    deck = out / "strict_antenna.drc"
    report = out / "antenna.lyrdb"
    report.unlink(missing_ok=True)
    strict_deck(kit_deck, deck)

    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={args.gds}",
               "-rd", f"topcell={args.top}", "-rd", f"report={report}"]
    with open(out / "klayout.log", "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0 or not report.exists():
        sys.exit(f"FAIL run: klayout exited {status}, report {'found' if report.exists() else 'missing'} ({out / 'klayout.log'})")

    root = ElementTree.parse(report).getroot()
    if root.findtext("top-cell") != args.top:
        sys.exit(f"FAIL report: top cell {root.findtext('top-cell')}, expected {args.top}")
    rules = [category.findtext("name") for category in root.iter("category")]
    if not any(rule.startswith("Ant.") for rule in rules):
        sys.exit("FAIL report: no antenna rule in the report")
    counts = {}
    for item in root.iter("item"):
        rule = item.findtext("category").strip("'")
        counts[rule] = counts.get(rule, 0) + 1

    print(f"antenna: {args.gds}, top cell {args.top}, {len(rules)} rules")
    for rule, count in sorted(counts.items()):
        print(f"FAIL {rule}: {count}")
    if counts:
        print(f"antenna {args.top}: FAIL, {sum(counts.values())} violations")
        return 1
    print(f"antenna {args.top}: PASS, no violation")
    return 0


if __name__ == "__main__":
    sys.exit(main())
