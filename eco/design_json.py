#!/usr/bin/env python3
"""Writes the design description of a level for the ECO'd design or a speed
grade from the base one: the RTL from the patched copy, the bench on the
offset cases, and for a grade its clock periods and constraints."""

import argparse
import json
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, type=pathlib.Path)
    parser.add_argument("--rtl", required=True, help="folder of the patched RTL, relative to the project")
    parser.add_argument("--cases", required=True, help="folder of the level's offset cases")
    parser.add_argument("--clock", action="append", default=[], metavar="PORT=NS",
                        help="a clock's period and target for a speed grade")
    parser.add_argument("--sdc", action="append", default=[], help="the grade's flow constraints, in place of the base's")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    design = json.loads(args.base.read_text())
    files = []
    for name in design["files"]:
        if not name.startswith("rtl/"):
            sys.exit(f"design_json: {name} is not in rtl/")
        files.append(f"{args.rtl}/{name[len('rtl/'):]}")
    design["files"] = files

    bench = design["bench"]
    if len(bench["data"]) != 1:
        sys.exit(f"design_json: expected one case folder, found {bench['data']}")
    bench["data"] = [args.cases]
    bench["plusargs"] = [f"{run} +cases={args.cases}" for run in bench["plusargs"]]

    clocks = {clock["port"]: clock for clock in design["clocks"]}
    for setting in args.clock:
        port, _, period = setting.partition("=")
        if port not in clocks:
            sys.exit(f"design_json: no clock {port} in {args.base}")
        clocks[port]["period_ns"] = float(period)
        clocks[port]["target_ns"] = float(period)
    if args.sdc:
        design["flow"]["sdc"] = args.sdc

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(json.dumps(design, indent=2) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
