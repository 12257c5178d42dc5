import random
import time

import bukoba_model
import channel
import front_end
import gen_cases
import ldpc_decoder
import ldpc_encoder


def noisy_set(count, noise, seed):
    rng = random.Random(seed)
    codewords = [gen_cases.random_codeword(rng) for _ in range(count)]
    config = front_end.Config(llr_shift=2)
    llrs = gen_cases.channel_llrs(codewords, config, channel.Channel(12, noise, seed=seed))
    return codewords, llrs


def test_encoder_is_systematic_with_zero_syndrome():
    rng = random.Random(1)
    for _ in range(5):
        info = [rng.getrandbits(1) for _ in range(ldpc_encoder.INFO_BITS)]
        bits = ldpc_encoder.encode(info)
        assert bits[:ldpc_encoder.INFO_BITS] == info
        assert ldpc_decoder.syndrome(bits) == 0


def test_check_functions():
    assert [ldpc_decoder.normalized(m) for m in (0, 1, 2, 3, 4, 31)] == [0, 0, 1, 2, 3, 23]
    assert [ldpc_decoder.offset(m) for m in (0, 1, 2, 31)] == [0, 0, 1, 30]


def test_first_layer_row_by_hand():
    decoder = ldpc_decoder.Decoder()
    variables = decoder.layers[0][0]
    cases = [
        ([5, -3, 3, 7, 10, -12], [7, -5, 5, 9, 12, -14]),
        ([5, -4, 3, 7, 10, -12], [7, -6, 6, 9, 12, -14]),
        ([-2, 6, 9, 6, 20, 40], [2, 5, 8, 5, 19, 39]),
    ]
    for inputs, expected in cases:
        llrs = [0] * 576
        for v, value in zip(variables, inputs):
            llrs[v] = value
        layers = []
        decoder.decode(llrs, 1, trace=lambda i, layer, p: layers.append(p))
        assert [layers[0][v] for v in variables] == expected


def test_clean_codeword_stops_after_one_iteration():
    rng = random.Random(2)
    bits = gen_cases.random_codeword(rng)
    result = ldpc_decoder.Decoder().decode([-9 if b else 9 for b in bits])
    assert (result.converged, result.iterations) == (True, 1)
    assert result.bits == bits[:288]
    assert result.status == 0x11


def test_noisy_codewords_converge_with_zero_syndrome():
    decoder = ldpc_decoder.Decoder()
    codewords, llr_sets = noisy_set(12, 9.5, 3)
    converged = 0
    for bits, llrs in zip(codewords, llr_sets):
        errors = sum((value < 0) != bool(bit) for value, bit in zip(llrs, bits))
        result = decoder.decode(llrs)
        assert errors > 10
        if result.converged:
            converged += 1
            assert ldpc_decoder.syndrome(result.decisions) == 0
            assert result.bits == bits[:288]
    assert converged >= 10


def test_offset_check_function_decodes():
    decoder = ldpc_decoder.Decoder("offset")
    codewords, llr_sets = noisy_set(6, 9.0, 4)
    results = [decoder.decode(llrs) for llrs in llr_sets]
    assert sum(r.converged for r in results) >= 5
    for result, bits in zip(results, codewords):
        if result.converged:
            assert ldpc_decoder.syndrome(result.decisions) == 0


def test_iteration_limit_and_saturation():
    decoder = ldpc_decoder.Decoder()
    _, llr_sets = noisy_set(3, 16.0, 5)
    for limit in (1, 4, 8):
        for llrs in llr_sets:
            result = decoder.decode(llrs, limit)
            assert (result.converged, result.iterations) == (False, limit)

    counters = ldpc_decoder.Counters()
    for llrs in gen_cases.saturating_llrs(14):
        decoder.decode(llrs, counters=counters)
    assert counters.q_saturated and counters.p_saturated and counters.q_clamped


def test_eight_iterations_well_under_a_second():
    _, llr_sets = noisy_set(1, 16.0, 6)
    start = time.perf_counter()
    result = ldpc_decoder.Decoder().decode(llr_sets[0])
    assert result.iterations == 8
    assert time.perf_counter() - start < 0.5


def test_schedule_report():
    figures = dict(bukoba_model.schedule_report())
    assert figures["stalls_per_iteration"] == 0
    assert figures["iteration_cycles"] == 336
    assert figures["codeword_cycles_8_iterations"] <= 3400
    assert figures["interval_cycles_4_decoders"] <= 850
