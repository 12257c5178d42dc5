#!/usr/bin/env python3
"""Writes the testbench cases of ldpc_dec and bukoba_rx from the model."""

import argparse
import pathlib
import random
import sys

import bukoba_model
import channel
import front_end
import ldpc_decoder
import ldpc_encoder

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
LLR_BEATS = 72
RESULT_BEATS = 9


def write_lines(path, values, digits):
    path.write_text("".join(f"{value:0{digits}x}\n" for value in values))


def llr_beats(llrs):
    beats = []
    for b in range(LLR_BEATS):
        word = 0
        for j in range(8):
            word |= (llrs[8 * b + j] & 0x3F) << (6 * j)
        beats.append(word)
    return beats


def random_codeword(rng):
    return ldpc_encoder.encode([rng.getrandbits(1) for _ in range(ldpc_encoder.INFO_BITS)])


def channel_llrs(codewords, config, link):
    """Code-order LLRs of whole codewords sent in one frame."""
    beats = channel.frame(codewords, config, link)
    received = front_end.receive(beats, config)
    return [front_end.deinterleave(c.llrs) for c in received]


def hard_decisions(values):
    return [int(value < 0) for value in values]


def first_zero_syndrome(llrs, max_iter=ldpc_decoder.MAX_ITERATIONS):
    """Iteration after which the hard decisions of all 576 code bits first
    have a zero syndrome, or None.  Taken from the posteriors that the trace
    gives after the last layer, not from the decoder's own stop."""
    decoder = ldpc_decoder.Decoder()
    last_layer = len(decoder.layers) - 1
    found = []

    def after_layer(iteration, layer, posterior):
        if layer == last_layer and not found and ldpc_decoder.syndrome(hard_decisions(posterior)) == 0:
            found.append(iteration)

    decoder.decode(llrs, max_iter, trace=after_layer)
    return found[0] if found else None


def require_first_zero(llrs, iteration):
    """Refuses LLRs whose channel decisions are a codeword already or whose
    decisions first have a zero syndrome after another iteration."""
    if ldpc_decoder.syndrome(hard_decisions(llrs)) == 0:
        raise ValueError("channel decisions form a codeword")
    found = first_zero_syndrome(llrs)
    if found != iteration:
        raise ValueError(f"first zero syndrome after iteration {found}, expected {iteration}")
    return llrs


# partition cases

def partition_case(cases, name, max_iter, llr_sets, summary, check_function="normalized"):
    decoder = ldpc_decoder.Decoder(check_function)
    counters = ldpc_decoder.Counters()
    llr_lines = []
    result_lines = []
    status_lines = []
    for llrs in llr_sets:
        result = decoder.decode(llrs, max_iter, counters=counters)
        llr_lines += llr_beats(llrs)
        result_lines += ldpc_decoder.result_words(result.bits)
        status_lines.append(result.status)

    folder = cases / "ldpc_dec" / name
    folder.mkdir(parents=True, exist_ok=True)
    write_lines(folder / "count.hex", [len(llr_sets)], 2)
    write_lines(folder / "max_iter.hex", [max_iter], 1)
    write_lines(folder / "llr.hex", llr_lines, 12)
    write_lines(folder / "result.hex", result_lines, 8)
    write_lines(folder / "status.hex", status_lines, 2)
    summary.append((name, max_iter, status_lines, counters))


def noisy_llrs(count, noise, seed):
    rng = random.Random(seed)
    codewords = [random_codeword(rng) for _ in range(count)]
    config = front_end.Config(llr_shift=2)
    return channel_llrs(codewords, config, channel.Channel(12, noise, phase=4.0, seed=seed))


def saturating_llrs(seed):
    rng = random.Random(seed)
    sets = []

    # clean codewords at full confidence
    sets.append([31] * 576)
    clean = random_codeword(rng)
    sets.append([-31 if bit else 31 for bit in clean])

    # confident errors drive Q and P into both limits
    for flips in (12, 40):
        bits = random_codeword(rng)
        llrs = [-31 if bit else 31 for bit in bits]
        for v in rng.sample(range(576), flips):
            llrs[v] = -llrs[v]
        sets.append(llrs)

    # every bit at -31, which is no codeword
    sets.append([-31] * 576)

    # zero input, weak and strong mixed
    sets.append([0] * 576)
    bits = random_codeword(rng)
    sets.append([(-1 if bit else 1) * rng.choice((1, 2, 31)) for bit in bits])
    return sets


# (iteration of the first zero syndrome, noise, seed), the first seeds from
# 100 that give each iteration, noise 7.5 on odd seeds and 10 on even ones
PARTITION_FIRST_ZERO = [
    (1, 7.5, 103), (2, 7.5, 101), (8, 10.0, 110), (3, 7.5, 107), (2, 10.0, 102),
    (5, 10.0, 100), (1, 7.5, 105), (7, 10.0, 174), (4, 10.0, 106), (6, 10.0, 112),
]


def first_zero_llrs():
    return [require_first_zero(noisy_llrs(1, noise, seed)[0], iteration)
            for iteration, noise, seed in PARTITION_FIRST_ZERO]


def partition_cases(cases=CASES, check_function="normalized"):
    summary = []
    rule = check_function
    partition_case(cases, "converge", 8, noisy_llrs(8, 10.0, 11), summary, rule)
    partition_case(cases, "max_iter", 8, noisy_llrs(12, 16.0, 12), summary, rule)

    # three of the last four stop at the limit, and would converge after 6
    # iterations at 8
    limit4 = noisy_llrs(8, 9.5, 13) + noisy_llrs(4, 10.5, 17)
    partition_case(cases, "limit4", 4, limit4, summary, rule)
    partition_case(cases, "saturate", 8, saturating_llrs(14), summary, rule)

    limit1 = noisy_llrs(3, 3.0, 15) + noisy_llrs(3, 10.0, 16)
    partition_case(cases, "limit1", 1, limit1, summary, rule)

    partition_case(cases, "syndrome", 8, first_zero_llrs(), summary, rule)
    return summary


# top-level cases

class Frame:
    def __init__(self, count, link, symbols=None, extra_beats=0, codewords=None):
        self.count = count
        self.link = link
        self.symbols = symbols
        self.extra_beats = extra_beats
        self.codewords = codewords


def top_case(cases, name, config, frames, seed, summary, max_iter=None, check_function="normalized"):
    rng = random.Random(seed)
    beats = []
    sent = []
    for frame in frames:
        codewords = frame.codewords or [random_codeword(rng) for _ in range(frame.count)]
        beats += channel.frame(codewords, config, frame.link, frame.symbols, frame.extra_beats)
        sent += codewords

    writes = bukoba_model.config_writes(config, max_iter)
    registers = bukoba_model.Registers()
    for address, data in writes:
        registers.write(address, data)
    fe_counters = []
    dec_counters = ldpc_decoder.Counters()
    deliveries = bukoba_model.receive(beats, registers, decoder=ldpc_decoder.Decoder(check_function),
                                      fe_counters=fe_counters, dec_counters=dec_counters)

    expect_lines = []
    llr_lines = []
    for delivery in deliveries:
        if delivery.truncated:
            expect_lines += [0] * RESULT_BEATS
            llr_lines += [0] * LLR_BEATS
        else:
            expect_lines += ldpc_decoder.result_words(delivery.result.bits)
            llr_lines += llr_beats(delivery.llrs)
        expect_lines.append(delivery.status())
    correct = sum(d.result.bits == bits[:ldpc_encoder.INFO_BITS]
                  for d, bits in zip(deliveries, sent) if not d.truncated)

    folder = cases / "bukoba_rx" / name
    folder.mkdir(parents=True, exist_ok=True)
    write_lines(folder / "regs.hex", [(a << 32) | d for a, d in writes], 11)
    write_lines(folder / "count.hex", [len(deliveries)], 2)
    write_lines(folder / "fe.hex", [channel.pack_beat(*beat) for beat in beats], 17)
    (folder / "expect.hex").write_text("".join(
        f"{value:04x}\n" if (n % 10) == 9 else f"{value:08x}\n"
        for n, value in enumerate(expect_lines)))
    write_lines(folder / "kind.hex", [int(d.truncated) for d in deliveries], 1)
    write_lines(folder / "llr.hex", llr_lines, 12)
    summary.append((name, len(beats), deliveries, correct, fe_counters[0], dec_counters))


# (iteration of the first zero syndrome, amplitude, seed), the first seeds
# from 200 that give each iteration, amplitude 22 + 2 (seed mod 5)
TOP_FIRST_ZERO = [(2, 26, 202), (1, 24, 211), (3, 24, 221), (2, 22, 205), (4, 26, 402), (1, 28, 213)]
TOP_NOISE = 16.0


def first_zero_frames(config):
    """Frames of one codeword each, phase aligned."""
    frames = []
    for iteration, amplitude, seed in TOP_FIRST_ZERO:
        codeword = random_codeword(random.Random(seed))
        llrs = channel_llrs([codeword], config, channel.Channel(amplitude, TOP_NOISE, seed=seed))[0]
        require_first_zero(llrs, iteration)
        frames.append(Frame(1, channel.Channel(amplitude, TOP_NOISE, seed=seed), codewords=[codeword]))
    return frames


def top_cases(cases=CASES, check_function="normalized"):
    summary = []

    fastest = front_end.Config(gain_shift=1, llr_shift=3)

    top_case(cases, "basic", fastest, [Frame(6, channel.Channel(24, 16.0, phase=3.0, seed=21))],
             21, summary,
             check_function=check_function)
    top_case(cases, "workload", fastest, [Frame(40, channel.Channel(24, 32.0, phase=3.0, seed=22))],
             22, summary,
             check_function=check_function)

    spread = front_end.Config(burst_beats=3, guard_beats=2, spread=0x9E3779B9,
                              phase_init=0x10, gain_shift=0, llr_shift=3)
    top_case(cases, "format", spread,
             [Frame(3, channel.Channel(12, 14.0, phase=25.0, frequency=0.02, seed=23))],
             23, summary,
             check_function=check_function)

    tilted = front_end.Config(phase_init=0x30, gain_shift=0, llr_shift=4)
    top_case(cases, "phase45", tilted,
             [Frame(1, channel.Channel(48, 28.0, phase=67.5 + 45.0, seed=24)),
              Frame(1, channel.Channel(48, 28.0, phase=67.5 - 45.0, seed=25)),
              Frame(1, channel.Channel(48, 28.0, phase=67.5 + 45.0, frequency=-0.005, seed=26)),
              Frame(1, channel.Channel(48, 28.0, phase=67.5 - 45.0, frequency=0.005, seed=27))],
             24, summary,
             check_function=check_function)

    top_case(cases, "truncate", fastest,
             [Frame(2, channel.Channel(24, 16.0, phase=3.0, seed=28), symbols=388, extra_beats=1),
              Frame(2, channel.Channel(24, 16.0, phase=-3.0, seed=29), symbols=338),
              Frame(2, channel.Channel(24, 16.0, phase=3.0, seed=30))],
             25, summary,
             check_function=check_function)

    strong = front_end.Config(burst_beats=8, spread=0xA5A5F00F, gain_shift=4, llr_shift=0)
    top_case(cases, "saturate", strong, [Frame(2, channel.Channel(127, 30.0, phase=-2.0, seed=31))],
             26, summary,
             check_function=check_function)

    unshifted = front_end.Config(llr_shift=0)
    top_case(cases, "syndrome", unshifted, first_zero_frames(unshifted),
             27, summary,
             check_function=check_function)
    return summary


def main(argv):
    parser = argparse.ArgumentParser()
    parser.add_argument("level", nargs="*", default=["ldpc_dec", "bukoba_rx"])
    parser.add_argument("--output", type=pathlib.Path, default=CASES)
    parser.add_argument("--check-function", default="normalized",
                        choices=sorted(ldpc_decoder.CHECK_FUNCTIONS))
    args = parser.parse_args(argv)
    if "ldpc_dec" in args.level:
        for name, max_iter, statuses, counters in partition_cases(args.output, args.check_function):
            print(name, "max_iter", max_iter, "status", " ".join(f"{s:02x}" for s in statuses),
                  "q_sat", counters.q_saturated, "q_clamp", counters.q_clamped,
                  "p_sat", counters.p_saturated)
    if "bukoba_rx" in args.level:
        for name, beats, deliveries, correct, fe, dec in top_cases(args.output, args.check_function):
            statuses = " ".join("--" if d.truncated else f"{d.result.status:02x}"
                                for d in deliveries)
            print(name, "beats", beats, "status", statuses, "correct", correct,
                  "position_sat", fe.position_saturated, "polarity_sat", fe.polarity_saturated,
                  "phase_wrap", fe.phase_wrapped, "q_sat", dec.q_saturated,
                  "p_sat", dec.p_saturated)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
