"""Burst-position and polarity modulation of code bits onto front-end
beats, with carrier phase, frequency offset and Gaussian noise."""

import math
import random

import front_end

CHIPS_PER_BEAT = front_end.CHIPS_PER_BEAT


def chip_value(value):
    return max(-128, min(127, front_end.round_half_away(value)))


class Channel:
    """Chip amplitude and noise deviation in LSBs of the 8-bit chip, carrier
    phase in degrees at the frame start and frequency offset in degrees per
    beat."""

    def __init__(self, amplitude, noise, phase=0.0, frequency=0.0, seed=1):
        self.amplitude = amplitude
        self.noise = noise
        self.phase = phase
        self.frequency = frequency
        self.random = random.Random(seed)

    def carrier(self, beat):
        return math.radians(self.phase + self.frequency * beat)

    def chip(self, signal):
        gauss = self.random.gauss
        i = signal.real + (gauss(0.0, self.noise) if self.noise else 0.0)
        q = signal.imag + (gauss(0.0, self.noise) if self.noise else 0.0)
        return chip_value(i), chip_value(q)


def frame(codewords, config, channel, symbols=None, extra_beats=0):
    """Beats of one frame carrying whole codewords (576 code bits each, code
    order).  `symbols` cuts the frame after that many symbols and
    `extra_beats` adds the first beats of the next symbol, to truncate."""
    arrival = []
    for bits in codewords:
        arrival += front_end.interleave(bits)
    count = len(arrival) // 2 if symbols is None else symbols
    burst = config.burst_beats

    beats = []
    for m in range(count + (1 if extra_beats else 0)):
        if m < len(arrival) // 2:
            position = arrival[2 * m]
            sign = -1 if arrival[2 * m + 1] else 1
        else:
            position = 0
            sign = 1
        for slot in range(config.symbol_beats):
            beat = len(beats)
            rotation = complex(math.cos(channel.carrier(beat)), math.sin(channel.carrier(beat)))
            chips = []
            for k in range(CHIPS_PER_BEAT):
                signal = 0j
                if slot < 2 * burst and slot // burst == position:
                    n = CHIPS_PER_BEAT * (slot % burst) + k
                    weight = -1 if (config.spread >> n) & 1 else 1
                    signal = channel.amplitude * sign * weight * rotation
                chips.append(channel.chip(signal))
            beats.append((beat == 0, chips))
            if m == count and slot + 1 == extra_beats:
                return beats
    return beats


def pack_beat(start, chips):
    """17-digit front-end line: fe_start above the 64 data bits."""
    word = 0
    for k, (i, q) in enumerate(chips):
        word |= (i & 0xFF) << (16 * k)
        word |= (q & 0xFF) << (16 * k + 8)
    return (int(start) << 64) | word
