"""Systematic encoder: information bits in block columns 0 to 11, parity
in block columns 12 to 23 solved from the parity-check matrix."""

import functools

import ldpc_code

Z = ldpc_code.Z
INFO_BITS = Z * (ldpc_code.COLS - ldpc_code.ROWS)
CHECKS = Z * ldpc_code.ROWS


@functools.lru_cache(maxsize=None)
def _solver():
    rows = ldpc_code.parity_edges()
    info_masks = []
    parity_masks = []
    for variables in rows:
        info = 0
        parity = 0
        for v in variables:
            if v < INFO_BITS:
                info |= 1 << v
            else:
                parity |= 1 << (v - INFO_BITS)
        info_masks.append(info)
        parity_masks.append(parity)

    # invert the parity part over GF(2), rows carry the identity beside them
    work = [(parity_masks[r], 1 << r) for r in range(CHECKS)]
    for column in range(INFO_BITS):
        pivot = next(r for r in range(column, CHECKS) if (work[r][0] >> column) & 1)
        work[column], work[pivot] = work[pivot], work[column]
        left, right = work[column]
        for r in range(CHECKS):
            if r != column and (work[r][0] >> column) & 1:
                work[r] = (work[r][0] ^ left, work[r][1] ^ right)
    inverse = [right for _, right in work]
    return info_masks, inverse


def encode(info_bits):
    """576 code bits for 288 information bits."""
    assert len(info_bits) == INFO_BITS
    info_masks, inverse = _solver()
    info = 0
    for n, bit in enumerate(info_bits):
        info |= (bit & 1) << n
    syndrome = 0
    for r, mask in enumerate(info_masks):
        syndrome |= (bin(mask & info).count("1") & 1) << r
    parity = [bin(row & syndrome).count("1") & 1 for row in inverse]
    return list(info_bits) + parity
