"""Bit-exact receive path of bukoba_rx: symbol framer, despreader,
derotator, phase tracker, LLR mapper and codeword framing."""

import math

LLR_LIMIT = 31
PAIRS_PER_CODEWORD = 288
CHIPS_PER_BEAT = 4


def round_half_away(value):
    return int(math.floor(abs(value) + 0.5)) * (1 if value >= 0 else -1)


COS_TABLE = [round_half_away(127 * math.cos(2 * math.pi * t / 256)) for t in range(256)]
SIN_TABLE = [round_half_away(127 * math.sin(2 * math.pi * t / 256)) for t in range(256)]


def saturate(value, limit):
    return -limit if value < -limit else limit if value > limit else value


class Config:
    """Receive fields of the FORMAT, SPREAD and TRACK registers."""

    def __init__(self, burst_beats=1, guard_beats=0, spread=0, phase_init=0,
                 gain_shift=6, llr_shift=2):
        assert 1 <= burst_beats <= 8 and 0 <= guard_beats <= 15
        assert 0 <= phase_init <= 255 and 0 <= gain_shift <= 15 and 0 <= llr_shift <= 15
        self.burst_beats = burst_beats
        self.guard_beats = guard_beats
        self.spread = spread & 0xFFFFFFFF
        self.phase_init = phase_init
        self.gain_shift = gain_shift
        self.llr_shift = llr_shift

    @property
    def symbol_beats(self):
        return 2 * self.burst_beats + self.guard_beats

    def format_word(self):
        return (self.burst_beats - 1) | (self.guard_beats << 8)

    def track_word(self):
        return self.phase_init | (self.gain_shift << 8) | (self.llr_shift << 12)


class Counters:
    def __init__(self):
        self.position_saturated = [0, 0]
        self.polarity_saturated = [0, 0]
        self.phase_wrapped = 0
        self.symbols = 0


class Codeword:
    """LLRs of one started codeword in arrival order."""

    def __init__(self, frame):
        self.frame = frame
        self.llrs = []
        self.truncated = False

    @property
    def complete(self):
        return len(self.llrs) == 2 * PAIRS_PER_CODEWORD


class FrontEnd:
    def __init__(self, config):
        self.config = config
        self.phase = config.phase_init << 8
        self.counters = Counters()
        self.phase_log = []

    def despread(self, beats):
        """Complex sum of one burst position, beats given as lists of four
        (I, Q) chips."""
        real = 0
        imag = 0
        spread = self.config.spread
        for b, chips in enumerate(beats):
            for k, (i, q) in enumerate(chips):
                if (spread >> (CHIPS_PER_BEAT * b + k)) & 1:
                    real -= i
                    imag -= q
                else:
                    real += i
                    imag += q
        return real, imag

    def derotate(self, real, imag):
        t = self.phase >> 8
        c = COS_TABLE[t]
        s = SIN_TABLE[t]
        return (real * c + imag * s) >> 7, (imag * c - real * s) >> 7

    def symbol(self, position0, position1):
        """Two LLRs (position, polarity) of a symbol, then the tracker step."""
        shift = self.config.llr_shift
        yr0, yi0 = self.derotate(*self.despread(position0))
        yr1, yi1 = self.derotate(*self.despread(position1))
        if abs(yr0) >= abs(yr1):
            yr_strong, yi_strong = yr0, yi0
        else:
            yr_strong, yi_strong = yr1, yi1

        position = (abs(yr0) - abs(yr1)) >> shift
        polarity = yr_strong >> shift
        counters = self.counters
        if abs(position) > LLR_LIMIT:
            counters.position_saturated[position < 0] += 1
        if abs(polarity) > LLR_LIMIT:
            counters.polarity_saturated[polarity < 0] += 1
        counters.symbols += 1

        # decision-directed phase step
        error = yi_strong if yr_strong >= 0 else -yi_strong
        phase = self.phase + (error >> self.config.gain_shift)
        if phase < 0 or phase > 0xFFFF:
            counters.phase_wrapped += 1
        self.phase = phase & 0xFFFF
        self.phase_log.append(self.phase)
        return saturate(position, LLR_LIMIT), saturate(polarity, LLR_LIMIT)


def receive(beats, config, front_end=None):
    """Run a stream of valid beats, each (start, chips), through the front
    end.  Returns every started codeword in start order; a codeword that a
    frame start cuts short is marked truncated, and a codeword still open
    when the stream ends is returned incomplete."""
    front_end = front_end or FrontEnd(config)
    burst = config.burst_beats
    codewords = []
    current = None
    symbol = None
    frame = -1

    for start, chips in beats:
        if start:
            if current is not None and not current.complete:
                current.truncated = True
            current = None
            frame += 1
            front_end.phase = config.phase_init << 8
            symbol = []
        if symbol is None:
            continue

        # the pair is formed at the last beat of position 1, guard beats after it
        symbol.append(chips)
        if len(symbol) == 2 * burst:
            position, polarity = front_end.symbol(symbol[:burst], symbol[burst:])
            if current is None or current.complete:
                current = Codeword(frame)
                codewords.append(current)
            current.llrs += [position, polarity]
        if len(symbol) == config.symbol_beats:
            symbol = []

    return codewords


def deinterleave(llrs):
    """Code order from arrival order, arrival index i to code position
    24 (i mod 24) + floor(i / 24)."""
    code = [0] * len(llrs)
    for i, value in enumerate(llrs):
        code[24 * (i % 24) + i // 24] = value
    return code


def interleave(bits):
    """Arrival order from code order, the transmitter's side of the map."""
    return [bits[24 * (i % 24) + i // 24] for i in range(len(bits))]
