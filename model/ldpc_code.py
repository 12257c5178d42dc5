"""Quasi-cyclic code and decoder schedule of the Bukoba-RX LDPC decoder.

The base matrix is the rate-1/2 matrix of IEEE Std 802.16e-2005, section
8.4.9.2.5 (model matrix for z0 = 96).  Shifts are scaled to Z = 24 by that
section's rule for codes other than rate 2/3A: p(z) = floor(p * z / 96).
"""

import itertools

Z = 24
LANES = 8
WORDS_PER_BLOCK = Z // LANES
ROWS = 12
COLS = 24

BASE_96 = [
    [-1, 94, 73, -1, -1, -1, -1, -1, 55, 83, -1, -1, 7, 0, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1],
    [-1, 27, -1, -1, -1, 22, 79, 9, -1, -1, -1, 12, -1, 0, 0, -1, -1, -1, -1, -1, -1, -1, -1, -1],
    [-1, -1, -1, 24, 22, 81, -1, 33, -1, -1, -1, 0, -1, -1, 0, 0, -1, -1, -1, -1, -1, -1, -1, -1],
    [61, -1, 47, -1, -1, -1, -1, -1, 65, 25, -1, -1, -1, -1, -1, 0, 0, -1, -1, -1, -1, -1, -1, -1],
    [-1, -1, 39, -1, -1, -1, 84, -1, -1, 41, 72, -1, -1, -1, -1, -1, 0, 0, -1, -1, -1, -1, -1, -1],
    [-1, -1, -1, -1, 46, 40, -1, 82, -1, -1, -1, 79, 0, -1, -1, -1, -1, 0, 0, -1, -1, -1, -1, -1],
    [-1, -1, 95, 53, -1, -1, -1, -1, -1, 14, 18, -1, -1, -1, -1, -1, -1, -1, 0, 0, -1, -1, -1, -1],
    [-1, 11, 73, -1, -1, -1, 2, -1, -1, 47, -1, -1, -1, -1, -1, -1, -1, -1, -1, 0, 0, -1, -1, -1],
    [12, -1, -1, -1, 83, 24, -1, 43, -1, -1, -1, 51, -1, -1, -1, -1, -1, -1, -1, -1, 0, 0, -1, -1],
    [-1, -1, -1, -1, -1, 94, -1, 59, -1, -1, 70, 72, -1, -1, -1, -1, -1, -1, -1, -1, -1, 0, 0, -1],
    [-1, -1, 7, 65, -1, -1, -1, -1, 39, 49, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, 0, 0],
    [43, -1, -1, -1, -1, 66, -1, 41, -1, -1, -1, 26, 7, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, 0],
]


def scaled_matrix():
    return [[-1 if p < 0 else (p * Z) // 96 for p in row] for row in BASE_96]


def blocks(matrix=None):
    """Nonzero blocks of each layer as (column, shift), in column order."""
    matrix = matrix or scaled_matrix()
    return [[(c, s) for c, s in enumerate(row) if s >= 0] for row in matrix]


def parity_edges(matrix=None):
    """Check row r of layer L connects variable 24 c + (r + s) mod 24."""
    edges = []
    for layer, row in enumerate(blocks(matrix)):
        for r in range(Z):
            edges.append([Z * c + (r + s) % Z for c, s in row])
    return edges


def four_cycles(matrix=None):
    """Count block-level four-cycles: rows i, j and columns a, b with
    s(i,a) - s(i,b) + s(j,b) - s(j,a) = 0 mod Z."""
    matrix = matrix or scaled_matrix()
    count = 0
    for i, j in itertools.combinations(range(ROWS), 2):
        shared = [c for c in range(COLS) if matrix[i][c] >= 0 and matrix[j][c] >= 0]
        for a, b in itertools.combinations(shared, 2):
            if (matrix[i][a] - matrix[i][b] + matrix[j][b] - matrix[j][a]) % Z == 0:
                count += 1
    return count


def read_cycle(position, word):
    return WORDS_PER_BLOCK * position + word


def layer_stalls(prev_order, order):
    """Cycles that the column scoreboard holds the first read of `order`
    when it follows `prev_order`, with the loop of the plan: the next layer's
    first read 10 edges after the last read, and the last word of the block
    at position q written 9 + 3 q + 2 edges after the last read."""
    depth_prev = len(prev_order)
    last_read = read_cycle(depth_prev - 1, WORDS_PER_BLOCK - 1)
    written = {}
    for q, (c, _) in enumerate(prev_order):
        written[c] = last_read + 9 + WORDS_PER_BLOCK * q + (WORDS_PER_BLOCK - 1)
    start = last_read + 10
    stall = 0
    for q, (c, _) in enumerate(order):
        if c in written:
            first = start + stall + read_cycle(q, 0)
            if first <= written[c]:
                stall += written[c] - first + 1
    return stall


def schedule():
    """Column order of each layer.  Every layer ends on a block whose shift
    is a multiple of LANES, and the other blocks are ordered so that the
    column scoreboard never waits; the search starts from columns shared
    with the previous layer placed late and refines one layer at a time."""
    rows = blocks()
    orders = []
    for layer, row in enumerate(rows):
        prev_cols = [c for c, _ in rows[layer - 1]]
        aligned = [b for b in row if b[1] % LANES == 0]
        last = max(aligned, key=lambda b: (b[0] in prev_cols, b[0]))
        rest = [b for b in row if b != last]
        fresh = [b for b in rest if b[0] not in prev_cols]
        shared = [b for b in rest if b[0] in prev_cols]
        shared.sort(key=lambda b: prev_cols.index(b[0]))
        orders.append(fresh + shared + [last])

    for _ in range(2):
        for layer, row in enumerate(rows):
            best = None
            for last in [b for b in row if b[1] % LANES == 0]:
                rest = [b for b in row if b != last]
                for perm in itertools.permutations(rest):
                    order = list(perm) + [last]
                    cost = layer_stalls(orders[layer - 1], order)
                    cost += layer_stalls(order, orders[(layer + 1) % ROWS])
                    if best is None or cost < best[0]:
                        best = (cost, order)
            orders[layer] = best[1]
    return orders


def total_stalls(orders):
    return sum(layer_stalls(orders[i - 1], orders[i]) for i in range(len(orders)))


def iteration_cycles(orders):
    """Read-to-read cycles of one iteration with stalls: a layer of weight d
    reads for 3d cycles, and the next layer's first read is sampled 10 edges
    after its last read."""
    cycles = 0
    for order in orders:
        cycles += WORDS_PER_BLOCK * len(order) + 9
    return cycles + total_stalls(orders)


if __name__ == "__main__":
    orders = schedule()
    print("four_cycles", four_cycles())
    for layer, order in enumerate(orders):
        print(layer, order, "stall", layer_stalls(orders[layer - 1], order))
    print("stalls_per_iteration", total_stalls(orders))
    print("iteration_cycles", iteration_cycles(orders))
