#!/usr/bin/env python3
"""Write schedule_states.svh, the decoder control's state in every cycle after a start."""

import argparse
import pathlib
import subprocess
import sys

LAYER_REGISTERS = [
    "running", "next_index", "column", "shift", "layer_end", "iteration_end", "base", "word",
    "position", "layer", "first_pass", "since_last_read", "pending",
    "address_valid", "address_word", "address_shift", "address_position", "address_last_block",
    "address_layer_first", "address_first_pass", "address_layer",
    "memory_valid", "memory_word", "memory_shift", "memory_position", "memory_last_block",
    "capture_valid", "capture_word", "capture_shift", "capture_position", "capture_last_block",
    "posterior_valid", "posterior_word", "posterior_shift", "posterior_position", "posterior_last_block",
    "update_valid", "update_word", "update_shift", "update_position", "update_last_block",
    "closed_valid", "closed_word", "closed_last_block",
]

# the Q buffer pointers repeat only every seven iterations and steer no read
# or write, so they are left out of the table
LAYER_UNTABLED = ["queue_write_index"]

WRITE_REGISTERS = [
    "active", "next_index", "column", "shift", "layer_end", "iteration_end", "last_use", "base", "word",
    "position",
    "message_valid", "message_shift", "message_first", "message_block_done",
    "message_column", "message_iteration_done", "message_last_use",
    "posterior_valid", "inverse_shift", "posterior_first", "posterior_block_done",
    "posterior_column", "posterior_iteration_done", "posterior_last_use",
    "post_write", "post_write_first",
    "shifted_block_done", "shifted_column", "shifted_iteration_done", "shifted_last_use",
]

# the write addresses and the stop rule's word tags follow the write side's
# base and word also while idle and settle only three cycles after a flush;
# they steer no read, write or scoreboard bit and are left out too

START_CYCLE = 4
CYCLES = 2000


def simulate(rtl, trace_source, folder):
    vcd = folder / "schedule_trace.vcd"
    script = (
        f"read_slang --top schedule_trace {rtl}/sched_rom.sv {rtl}/layer_ctrl.sv {rtl}/write_ctrl.sv {trace_source}; "
        "chformal -remove; hierarchy -top schedule_trace; proc; flatten; "
        f"sim -clock clk -n {CYCLES} -vcd {vcd}"
    )
    subprocess.run(["yosys", "-q", "-p", script], check=True)
    return vcd


def read_vcd(path, names):
    """Values of the named signals in each cycle, keyed by the cycle counter."""
    codes = {}
    widths = {}
    scope = []
    current = {}
    samples = {}
    clock_code = None
    rising = False
    with open(path) as vcd:
        for line in vcd:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "$scope":
                scope.append(fields[2])
            elif fields[0] == "$upscope":
                scope.pop()
            elif fields[0] == "$var":
                name = ".".join(scope[1:] + [fields[4]])
                if name == "clk":
                    clock_code = fields[3]
                if name in names:
                    codes.setdefault(fields[3], []).append(name)
                    widths[name] = int(fields[2])
            elif fields[0].startswith("#"):
                if rising:
                    samples[current["cycle"]] = dict(current)
                rising = False
            elif fields[0][0] in "01xz" and len(fields) == 1:
                code = fields[0][1:]
                if code == clock_code and fields[0][0] == "1":
                    rising = True
                for name in codes.get(code, []):
                    current[name] = int(fields[0][0]) if fields[0][0] in "01" else None
            elif fields[0][0] == "b":
                bits = fields[0][1:]
                known = "x" not in bits and "z" not in bits
                if fields[1] == clock_code and bits == "1":
                    rising = True
                for name in codes.get(fields[1], []):
                    current[name] = int(bits, 2) if known else None
    if rising:
        samples[current["cycle"]] = dict(current)
    missing = sorted(set(names) - set(widths))
    if missing:
        sys.exit(f"not in the trace: {' '.join(missing)}")
    return samples, widths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--rtl", default="rtl")
    args = parser.parse_args()
    args.folder.mkdir(parents=True, exist_ok=True)

    here = pathlib.Path(__file__).resolve().parent
    vcd = simulate(pathlib.Path(args.rtl).resolve(), here / "schedule_trace.sv", args.folder.resolve())

    signals = [("u_layer", name) for name in LAYER_REGISTERS] + [("u_write", name) for name in WRITE_REGISTERS]
    names = ["cycle"] + [f"g_slot[{slot}].{unit}.{name}" for slot in (0, 1) for unit, name in signals]
    samples, widths = read_vcd(vcd, names)

    def state(slot, cycle):
        values = tuple(samples[cycle][f"g_slot[{slot}].{unit}.{name}"] for unit, name in signals)
        if None in values:
            sys.exit(f"unknown register value in cycle {cycle} of the trace")
        return values

    # steps count cycles from a start; step 0 is the idle state before it
    rows = {0: (state(0, START_CYCLE), state(1, START_CYCLE))}
    seen = {rows[0]: 0}
    loop = None
    step = 1
    while START_CYCLE + step in samples:
        row = (state(0, START_CYCLE + step), state(1, START_CYCLE + step))
        if row in seen and seen[row] > 0:
            loop = seen[row]
            break
        seen[row] = step
        rows[step] = row
        step += 1
    if loop is None:
        sys.exit("the schedule did not repeat within the trace")
    last = step - 1
    if rows[0][0] != rows[0][1]:
        sys.exit("the idle state depends on the slot")
    if any(state(s, START_CYCLE - 1) != rows[0][s] for s in (0, 1)):
        sys.exit("the idle state before the start is not steady")

    field_widths = [widths[f"g_slot[0].{unit}.{name}"] for unit, name in signals]
    state_bits = sum(field_widths)

    def pack(values):
        word = 0
        for value, width in zip(values, field_widths):
            word = (word << width) | value
        return word

    digits = (state_bits + 3) // 4
    lines = [
        f"localparam int STATE_BITS = {state_bits};",
        f"localparam logic [11:0] LOOP_STEP = 12'd{loop};",
        f"localparam logic [11:0] LAST_STEP = 12'd{last};",
        "",
        "`define LAYER_STATE(copy) {" + ", ".join(f"copy.{name}" for name in LAYER_REGISTERS) + "}",
        "`define LAYER_REGISTERS(copy) {`LAYER_STATE(copy), "
        + ", ".join(f"copy.{name}" for name in LAYER_UNTABLED) + "}",
        "`define WRITE_STATE(unit) {" + ", ".join(f"unit.{name}" for name in WRITE_REGISTERS) + "}",
        "",
        "function automatic logic [STATE_BITS-1:0] schedule_state(input logic slot, input logic [11:0] step);",
        "  case ({slot, step})",
    ]
    for step_index in range(last + 1):
        for slot in (0, 1):
            lines.append(f"    {{1'b{slot}, 12'd{step_index}}}: schedule_state = {state_bits}'h"
                         f"{pack(rows[step_index][slot]):0{digits}x};")
    lines += [
        "    default: schedule_state = '0;",
        "  endcase",
        "endfunction",
    ]
    (args.folder / "schedule_states.svh").write_text("\n".join(lines) + "\n")
    print(f"schedule_states: {state_bits} bits, steps 1 to {last}, then back to {loop}")


if __name__ == "__main__":
    main()
