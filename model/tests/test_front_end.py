import random

import bukoba_model
import channel
import front_end
import gen_cases

FORMATS = [
    front_end.Config(gain_shift=1, llr_shift=3),
    front_end.Config(burst_beats=3, guard_beats=2, spread=0x9E3779B9, phase_init=0x10,
                     gain_shift=0, llr_shift=3),
    front_end.Config(burst_beats=8, guard_beats=15, spread=0xFFFFFFFF, phase_init=0xC0,
                     gain_shift=6, llr_shift=5),
]


def send(config, link, count, seed):
    rng = random.Random(seed)
    codewords = [gen_cases.random_codeword(rng) for _ in range(count)]
    unit = front_end.FrontEnd(config)
    received = front_end.receive(channel.frame(codewords, config, link), config, unit)
    return codewords, received, unit


def phase_errors(unit, config, link):
    """Tracked minus carrier phase in degrees after every symbol."""
    errors = []
    for m, phase in enumerate(unit.phase_log):
        carrier = link.phase + link.frequency * (m + 1) * config.symbol_beats
        errors.append((phase * 360 / 65536 - carrier + 180) % 360 - 180)
    return errors


def test_rotation_table():
    cos, sin = front_end.COS_TABLE, front_end.SIN_TABLE
    assert (cos[0], cos[32], cos[64], cos[128], cos[192]) == (127, 90, 0, -127, 0)
    assert (sin[0], sin[32], sin[64], sin[192]) == (0, 90, 127, -127)
    assert all(sin[t] == -sin[256 - t] and cos[t] == cos[256 - t] for t in range(1, 256))
    assert front_end.round_half_away(2.5) == 3 and front_end.round_half_away(-2.5) == -3


def test_interleave_inverts_deinterleave():
    values = list(range(576))
    assert front_end.deinterleave(front_end.interleave(values)) == values
    assert front_end.deinterleave(values)[24 * 5 + 3] == 3 * 24 + 5


def test_symbol_by_hand():
    config = front_end.Config(llr_shift=2)
    unit = front_end.FrontEnd(config)
    position0 = [[(10, 0), (10, 0), (10, 0), (10, 2)]]
    position1 = [[(1, 0), (-1, 0), (0, 0), (2, 0)]]
    assert unit.symbol(position0, position1) == (9, 9)
    assert unit.phase == 0
    assert unit.symbol([[(3, 0)] + [(0, 0)] * 3], [[(-21, 0)] + [(0, 0)] * 3]) == (-5, -6)

    unit = front_end.FrontEnd(front_end.Config(gain_shift=0, llr_shift=0))
    assert unit.symbol([[(-100, 100)] * 4], [[(0, 0)] * 4]) == (31, -31)
    assert unit.phase == 65536 - 396


def test_every_format_recovers_bits_at_high_snr():
    for n, config in enumerate(FORMATS):
        link = channel.Channel(20, 3.0, phase=config.phase_init * 360 / 256 + 10, seed=n)
        codewords, received, _ = send(config, link, 2, n)
        assert [c.complete for c in received] == [True, True]
        for bits, codeword in zip(codewords, received):
            llrs = front_end.deinterleave(codeword.llrs)
            assert [int(value < 0) for value in llrs] == bits


def test_tracker_pulls_in_from_45_degrees():
    config = front_end.Config(phase_init=0x30, gain_shift=0, llr_shift=4)
    for offset in (45.0, -45.0):
        link = channel.Channel(48, 28.0, phase=67.5 + offset, seed=7)
        _, received, unit = send(config, link, 1, 7)
        errors = phase_errors(unit, config, link)
        assert abs(errors[0]) > 40
        assert max(abs(e) for e in errors[150:]) < 8
        result = bukoba_model.ldpc_decoder.Decoder().decode(
            front_end.deinterleave(received[0].llrs))
        assert result.converged


def test_tracker_follows_frequency_offset():
    config = FORMATS[1]
    link = channel.Channel(12, 14.0, phase=25.0, frequency=0.02, seed=8)
    _, received, unit = send(config, link, 3, 8)
    errors = phase_errors(unit, config, link)
    assert link.frequency * len(errors) * config.symbol_beats > 120
    assert max(abs(e) for e in errors[100:]) < 20

    frozen = front_end.Config(burst_beats=3, guard_beats=2, spread=0x9E3779B9,
                              phase_init=0x10, gain_shift=15, llr_shift=3)
    _, received, _ = send(frozen, link, 3, 8)
    decoder = bukoba_model.ldpc_decoder.Decoder()
    assert not decoder.decode(front_end.deinterleave(received[-1].llrs)).converged


def test_truncation_and_sequence_numbers():
    config = FORMATS[0]
    rng = random.Random(9)
    codewords = [gen_cases.random_codeword(rng) for _ in range(4)]
    link = channel.Channel(24, 4.0, seed=9)
    beats = channel.frame(codewords[:2], config, link, symbols=300, extra_beats=1)
    beats += channel.frame(codewords[2:], config, link)

    registers = bukoba_model.Registers()
    for address, data in bukoba_model.config_writes(config):
        registers.write(address, data)
    deliveries = bukoba_model.receive(beats, registers)
    assert [d.sequence for d in deliveries] == [0, 1, 2, 3]
    assert [d.truncated for d in deliveries] == [False, True, False, False]
    assert deliveries[1].status() == 0x0100
    for delivery, bits in zip(deliveries, codewords):
        if not delivery.truncated:
            assert delivery.result.bits == bits[:288]

    deliveries = bukoba_model.receive(beats, registers, dropped={2})
    stream = bukoba_model.mac_stream(deliveries)
    assert len(stream) == 18
    assert [status >> 8 for _, last, status in stream if last] == [0, 3]


def test_register_refusals():
    registers = bukoba_model.Registers()
    for value in (0, 9, 15):
        registers.write(bukoba_model.ADDRESS_MAX_ITER, value)
        assert registers.max_iter == 8
    registers.write(bukoba_model.ADDRESS_MAX_ITER, 3)
    assert registers.max_iter == 3
    config = registers.config()
    assert (config.gain_shift, config.llr_shift, config.phase_init) == (6, 2, 0)
    assert bukoba_model.receive([(True, [(0, 0)] * 4)] * 8, registers) == []
