#!/usr/bin/env python3
"""Compares the outline and the pins of a block's LEF abstract with those of
its base, for a change that must keep the block's footprint: size, origin,
class, and for every pin its direction, use and each port shape with its
layer. Obstructions and antenna figures may change and are not compared."""

import argparse
import re
import sys


def read_macro(path):
    text = open(path).read()
    macros = re.findall(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.S | re.M)
    if len(macros) != 1:
        sys.exit(f"FAIL read: {path} holds {len(macros)} macros, expected one")
    name, body = macros[0]
    outline = {}
    for key in ("FOREIGN", "CLASS", "SIZE", "ORIGIN", "SYMMETRY"):
        match = re.search(rf"^\s*{key} (.*?) ;", body, re.M)
        outline[key] = " ".join(match.group(1).split()) if match else None
    if outline["SIZE"] is None:
        sys.exit(f"FAIL read: {path} gives no SIZE for {name}")

    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.S | re.M):
        direction = re.search(r"DIRECTION (\S+) ;", pin_body)
        use = re.search(r"USE (\S+) ;", pin_body)
        shapes = []
        for port in re.findall(r"PORT\n(.*?)END", pin_body, re.S):
            layer = None
            for line in port.splitlines():
                words = line.split()
                if not words:
                    continue
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] in ("RECT", "POLYGON"):
                    coordinates = " ".join(f"{float(word):.3f}" for word in words[1:] if word != ";")
                    shapes.append(f"{layer} {words[0]} {coordinates}")
                elif words[0] != "CLASS":
                    sys.exit(f"FAIL read: {path} pin {pin} has an unread port line: {line.strip()}")
        pins[pin] = {
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else None,
            "shapes": sorted(shapes),
        }
    if not pins:
        sys.exit(f"FAIL read: {path} has no pins")
    return name, outline, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--changed", required=True)
    args = parser.parse_args()

    base_name, base_outline, base_pins = read_macro(args.base)
    name, outline, pins = read_macro(args.changed)
    failures = []
    if name != base_name:
        failures.append(f"macro name {name}, base {base_name}")
    for key, value in base_outline.items():
        if outline[key] != value:
            failures.append(f"{key} {outline[key]}, base {value}")
    for pin in sorted(set(base_pins) - set(pins)):
        failures.append(f"pin {pin} missing")
    for pin in sorted(set(pins) - set(base_pins)):
        failures.append(f"pin {pin} added")
    for pin in sorted(set(pins) & set(base_pins)):
        for field in ("direction", "use"):
            if pins[pin][field] != base_pins[pin][field]:
                failures.append(f"pin {pin} {field} {pins[pin][field]}, base {base_pins[pin][field]}")
        if pins[pin]["shapes"] != base_pins[pin]["shapes"]:
            changed = sorted(set(pins[pin]["shapes"]) ^ set(base_pins[pin]["shapes"]))
            failures.append(f"pin {pin} shapes differ: {'; '.join(changed)}")

    shapes = sum(len(pin["shapes"]) for pin in pins.values())
    print(f"lef compare: {args.changed} against {args.base}")
    print(f"macro {name}, size {outline['SIZE']}, {len(pins)} pins, {shapes} port shapes")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"lef compare {name}: FAIL, {len(failures)} differences")
        return 1
    print(f"lef compare {name}: PASS, outline and pins equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
