"""Bit-exact layered min-sum decoder of the ldpc_dec partition."""

import ldpc_code

Z = ldpc_code.Z
CODE_BITS = Z * ldpc_code.COLS
INFO_BITS = Z * (ldpc_code.COLS - ldpc_code.ROWS)
POSTERIOR_LIMIT = 127
MAGNITUDE_LIMIT = 31
MAX_ITERATIONS = 8


def saturate(value, limit):
    return -limit if value < -limit else limit if value > limit else value


def normalized(magnitude):
    return (3 * magnitude) >> 2


def offset(magnitude):
    return max(magnitude - 1, 0)


CHECK_FUNCTIONS = {"normalized": normalized, "offset": offset}


class Result:
    def __init__(self, decisions, converged, iterations):
        self.decisions = decisions
        self.bits = decisions[:INFO_BITS]
        self.converged = converged
        self.iterations = iterations

    @property
    def status(self):
        return (int(self.converged) << 4) | self.iterations


class Counters:
    """Saturation events, for checking that a case reaches every limit."""

    def __init__(self):
        self.q_saturated = 0
        self.q_clamped = 0
        self.p_saturated = 0

    def add(self, other):
        self.q_saturated += other.q_saturated
        self.q_clamped += other.q_clamped
        self.p_saturated += other.p_saturated


class Decoder:
    def __init__(self, check_function="normalized", orders=None):
        if callable(check_function):
            self.scale = check_function
        else:
            self.scale = CHECK_FUNCTIONS[check_function]
        self.orders = orders or ldpc_code.schedule()
        self.layers = [
            [[Z * c + (row + s) % Z for c, s in order] for row in range(Z)]
            for order in self.orders
        ]

    def decode(self, llrs, max_iter=MAX_ITERATIONS, counters=None, trace=None):
        """Decode 576 channel LLRs in code order.  `trace`, when given, is
        called with (iteration, layer, posteriors) after every layer."""
        assert len(llrs) == CODE_BITS
        assert 1 <= max_iter <= 15
        scale = self.scale
        posterior = list(llrs)
        first = [[0] * Z for _ in self.layers]
        second = [[0] * Z for _ in self.layers]
        index = [[0] * Z for _ in self.layers]
        signs = [[0] * Z for _ in self.layers]
        q_saturated = q_clamped = p_saturated = 0

        iteration = 0
        while True:
            iteration += 1

            for layer, rows in enumerate(self.layers):
                layer_first = first[layer]
                layer_second = second[layer]
                layer_index = index[layer]
                layer_signs = signs[layer]
                for row, variables in enumerate(rows):

                    # old messages out of the compressed state
                    m1 = layer_first[row]
                    m2 = layer_second[row]
                    old_index = layer_index[row]
                    old_signs = layer_signs[row]
                    product = bin(old_signs).count("1") & 1
                    q = []
                    for e, v in enumerate(variables):
                        p = posterior[v]
                        magnitude = m2 if e == old_index else m1
                        if product ^ ((old_signs >> e) & 1):
                            magnitude = -magnitude
                        value = p - magnitude
                        if value > POSTERIOR_LIMIT or value < -POSTERIOR_LIMIT:
                            q_saturated += 1
                            value = saturate(value, POSTERIOR_LIMIT)
                        q.append(value)

                    # running minimum, first index wins a tie
                    new_first = MAGNITUDE_LIMIT + 1
                    new_second = MAGNITUDE_LIMIT + 1
                    new_index = 0
                    new_signs = 0
                    for e, value in enumerate(q):
                        a = -value if value < 0 else value
                        if a > MAGNITUDE_LIMIT:
                            q_clamped += 1
                            a = MAGNITUDE_LIMIT
                        if a < new_first:
                            new_second = new_first
                            new_first = a
                            new_index = e
                        elif a < new_second:
                            new_second = a
                        if value < 0:
                            new_signs |= 1 << e
                    m1 = scale(new_first)
                    m2 = scale(new_second)
                    product = bin(new_signs).count("1") & 1
                    layer_first[row] = m1
                    layer_second[row] = m2
                    layer_index[row] = new_index
                    layer_signs[row] = new_signs

                    # posterior write back
                    for e, v in enumerate(variables):
                        magnitude = m2 if e == new_index else m1
                        if product ^ ((new_signs >> e) & 1):
                            magnitude = -magnitude
                        value = q[e] + magnitude
                        if value > POSTERIOR_LIMIT or value < -POSTERIOR_LIMIT:
                            p_saturated += 1
                            value = saturate(value, POSTERIOR_LIMIT)
                        posterior[v] = value

                if trace is not None:
                    trace(iteration, layer, list(posterior))

            converged = syndrome([int(p < 0) for p in posterior]) == 0
            if converged or iteration >= max_iter:
                break

        if counters is not None:
            counters.q_saturated += q_saturated
            counters.q_clamped += q_clamped
            counters.p_saturated += p_saturated
        return Result([int(p < 0) for p in posterior], converged, iteration)


def result_words(bits):
    """Result beats, bit n of beat b is information bit 32 b + n."""
    words = []
    for beat in range(len(bits) // 32):
        word = 0
        for n in range(32):
            word |= bits[32 * beat + n] << n
        words.append(word)
    return words


def syndrome(bits):
    """Number of unsatisfied check rows of a 576-bit word."""
    failed = 0
    for variables in ldpc_code.parity_edges():
        failed += sum(bits[v] for v in variables) & 1
    return failed
