#!/usr/bin/env python3
"""Job for eqcheck: a netlist against the RTL reference, with scan_en held low
and the scan outputs taken off the netlist's copy."""

import argparse
import re
from pathlib import Path


def drop_output(text, top, port):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    ports = re.sub(r"\s*,\s*" + re.escape(port) + r"\b|\b" + re.escape(port) + r"\s*,", "", header.group(1), count=1)
    text = text[:header.start(1)] + ports + text[header.end(1):]
    text, count = re.subn(r"\boutput\s+(\[\d+:\d+\]\s*)?" + re.escape(port) + r"\s*;", lambda m: "wire " + (m.group(1) or "") + port + ";", text, count=1)
    if count != 1:
        raise SystemExit(f"no output {port} in the netlist")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--hints", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--threads", default="8")
    args = parser.parse_args()

    work = Path(args.work)
    (work / "in").mkdir(parents=True, exist_ok=True)
    text = Path(args.netlist).read_text()
    for port in args.remove_port:
        text = drop_output(text, args.top, port)
    (work / "in" / "net.v").write_text(text)

    libraries = ", ".join(f"'{lib}'" for lib in args.lib)
    clocks = ", ".join(f"'{clock}'" for clock in args.clock)
    (work / "job.yaml").write_text(
        "input_paths:\n"
        "  - ['in/ref.v', 'in/ref.v.boxes']\n"
        "  - ['in/net.v', 'in/ref.v.boxes']\n"
        f"verilog_design1_top: '{args.top}'\n"
        f"verilog_design2_top: '{args.top}'\n"
        f"liberty_files: [{libraries}]\n"
        "mode: replace\n"
        "golden_x: free\n"
        "coarse_cells: true\n"
        f"clock: [{clocks}]\n"
        "constants: {scan_en: 0}\n"
        f"hints: ['{args.hints}']\n"
        "budget_wall_s: 900\n"
        f"threads: {args.threads}\n"
    )


if __name__ == "__main__":
    main()
