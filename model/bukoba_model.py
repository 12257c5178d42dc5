#!/usr/bin/env python3
"""Functional model of bukoba_rx: front end, deinterleaver, decoders and
codeword order, plus the decoder schedule figures (`report`)."""

import argparse
import sys

import front_end
import ldpc_code
import ldpc_decoder

# register offsets
ADDRESS_CTRL = 0x004
ADDRESS_MAX_ITER = 0x008
ADDRESS_FORMAT = 0x00C
ADDRESS_SPREAD = 0x010
ADDRESS_TRACK = 0x014

TRACK_RESET = 0x00002600

# drain of the last layer's writes (16) and the stop decision and hand-over
# to the result buffer (about 41), an estimate
FINISH_CYCLES = 57
DECODERS = 4
LOOP_EDGES_TO_FIRST_WRITE = 9


class Registers:
    def __init__(self):
        self.values = {
            ADDRESS_CTRL: 0,
            ADDRESS_MAX_ITER: 8,
            ADDRESS_FORMAT: 0,
            ADDRESS_SPREAD: 0,
            ADDRESS_TRACK: TRACK_RESET,
        }

    def write(self, address, data):
        if address == ADDRESS_MAX_ITER and not 1 <= (data & 0xF) <= 8:
            return
        self.values[address] = data

    @property
    def rx_enable(self):
        return bool(self.values[ADDRESS_CTRL] & 1)

    @property
    def max_iter(self):
        return self.values[ADDRESS_MAX_ITER] & 0xF

    def config(self):
        fmt = self.values[ADDRESS_FORMAT]
        track = self.values[ADDRESS_TRACK]
        return front_end.Config(
            burst_beats=(fmt & 0x7) + 1,
            guard_beats=(fmt >> 8) & 0xF,
            spread=self.values[ADDRESS_SPREAD],
            phase_init=track & 0xFF,
            gain_shift=(track >> 8) & 0xF,
            llr_shift=(track >> 12) & 0xF,
        )


def config_writes(config, max_iter=None):
    """APB writes for a receive configuration, CTRL with RX_EN last."""
    writes = []
    if max_iter is not None:
        writes.append((ADDRESS_MAX_ITER, max_iter))
    writes.append((ADDRESS_FORMAT, config.format_word()))
    writes.append((ADDRESS_SPREAD, config.spread))
    writes.append((ADDRESS_TRACK, config.track_word()))
    writes.append((ADDRESS_CTRL, 1))
    return writes


class Delivery:
    """One started codeword: its sequence number and, unless truncated,
    its code-order LLRs and decoder result."""

    def __init__(self, sequence, codeword):
        self.sequence = sequence
        self.codeword = codeword
        self.truncated = not codeword.complete
        self.dropped = False
        self.llrs = None
        self.result = None

    def status(self):
        if self.result is None:
            return self.sequence << 8
        return (self.sequence << 8) | self.result.status


def receive(beats, registers, decoder=None, fe_counters=None, dec_counters=None,
            dropped=()):
    """Every codeword started by the beats, in start order.  Drops for want
    of a free bank depend on timing, so the start indices of the dropped
    codewords are given by the caller."""
    decoder = decoder or ldpc_decoder.Decoder()
    if not registers.rx_enable:
        return []
    config = registers.config()
    unit = front_end.FrontEnd(config)
    codewords = front_end.receive(beats, config, unit)
    if fe_counters is not None:
        fe_counters.append(unit.counters)

    deliveries = []
    for n, codeword in enumerate(codewords):
        delivery = Delivery(n % 256, codeword)
        delivery.dropped = n in dropped and not delivery.truncated
        if not delivery.truncated and not delivery.dropped:
            delivery.llrs = front_end.deinterleave(codeword.llrs)
            delivery.result = decoder.decode(delivery.llrs, registers.max_iter,
                                             counters=dec_counters)
        deliveries.append(delivery)
    return deliveries


def mac_stream(deliveries):
    """Expected MAC beats as (data, last, status) in delivery order."""
    beats = []
    for delivery in deliveries:
        if delivery.result is None:
            continue
        words = ldpc_decoder.result_words(delivery.result.bits)
        for n, word in enumerate(words):
            last = n == len(words) - 1
            beats.append((word, last, delivery.status() if last else 0))
    return beats


def schedule_report(orders=None):
    orders = orders or ldpc_code.schedule()
    for layer, order in enumerate(orders):
        if order[-1][1] % ldpc_code.LANES:
            raise ValueError(f"layer {layer} ends on shift {order[-1][1]}")
    stalls = ldpc_code.total_stalls(orders)
    iteration = ldpc_code.iteration_cycles(orders)
    codeword = ldpc_decoder.MAX_ITERATIONS * iteration + FINISH_CYCLES
    return [
        ("stalls_per_iteration", stalls),
        ("last_read_to_first_write_edges", LOOP_EDGES_TO_FIRST_WRITE),
        ("iteration_cycles", iteration),
        ("codeword_cycles_8_iterations", codeword),
        ("interval_cycles_4_decoders", codeword / DECODERS),
    ]


def trace_codeword(llrs, max_iter, path, check_function="normalized"):
    """Posterior memory after every layer, one line per layer."""
    decoder = ldpc_decoder.Decoder(check_function)
    with open(path, "w") as out:
        def write(iteration, layer, posterior):
            words = " ".join(f"{p & 0xFF:02x}" for p in posterior)
            out.write(f"{iteration} {layer} {words}\n")
        return decoder.decode(llrs, max_iter, trace=write)


def read_hex(path):
    with open(path) as source:
        return [int(line, 16) for line in source if line.strip()]


def main(argv):
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    commands.add_parser("report")
    trace = commands.add_parser("trace")
    trace.add_argument("case")
    trace.add_argument("index", type=int)
    trace.add_argument("output")
    trace.add_argument("--check", default="normalized",
                       choices=sorted(ldpc_decoder.CHECK_FUNCTIONS))
    args = parser.parse_args(argv)

    if args.command == "report":
        for name, value in schedule_report():
            print(f"{name} {value:g}")
        return 0

    beats = read_hex(f"{args.case}/llr.hex")[72 * args.index:72 * (args.index + 1)]
    llrs = []
    for beat in beats:
        for j in range(8):
            value = (beat >> (6 * j)) & 0x3F
            llrs.append(value - 64 if value & 0x20 else value)
    max_iter = read_hex(f"{args.case}/max_iter.hex")[0]
    result = trace_codeword(llrs, max_iter, args.output, args.check)
    print(f"converged {int(result.converged)} iterations {result.iterations}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
