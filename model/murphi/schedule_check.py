"""Checks the decoder schedule in model/ldpc_code.py against the loop rules
that the Murphi loop model takes as given."""

import pathlib
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))

import ldpc_code

FIRST_WRITE_EDGE = 9
NEXT_READ_EDGE = 10
WRITE_BOUND = 10


def main():
    orders = ldpc_code.schedule()
    words = ldpc_code.WORDS_PER_BLOCK
    failures = 0

    # every layer ends on a block whose shift is a multiple of the lane count
    for layer, order in enumerate(orders):
        column, shift = order[-1]
        aligned = shift % ldpc_code.LANES == 0
        first_write = FIRST_WRITE_EDGE if aligned else FIRST_WRITE_EDGE + 1
        print(f"layer {layer:2d} last_block column {column:2d} shift {shift:2d} "
              f"last_read_to_first_write {first_write}")
        if not aligned or first_write > WRITE_BOUND:
            print(f"FAIL layer {layer} ends on a block with shift {shift}")
            failures += 1

    # the stop decision must land before the next iteration writes anything
    last = orders[-1]
    first = orders[0]
    decision = FIRST_WRITE_EDGE + words * len(last) - 1
    stall = ldpc_code.layer_stalls(last, first)
    next_write = NEXT_READ_EDGE + stall + words * len(first) - 1 + FIRST_WRITE_EDGE
    print(f"stop_decision_edge {decision} next_iteration_first_write_edge {next_write}")
    if next_write <= decision:
        print("FAIL the next iteration writes before the stop decision")
        failures += 1

    stalls = ldpc_code.total_stalls(orders)
    print(f"stalls_per_iteration {stalls}")
    print("schedule check", "FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
