# VENC default tables

import heapq

ZIGZAG = [
    0, 1, 8, 16, 9, 2, 3, 10, 17, 24, 32, 25, 18, 11, 4, 5,
    12, 19, 26, 33, 40, 48, 41, 34, 27, 20, 13, 6, 7, 14, 21, 28,
    35, 42, 49, 56, 57, 50, 43, 36, 29, 22, 15, 23, 30, 37, 44, 51,
    58, 59, 52, 45, 38, 31, 39, 46, 53, 60, 61, 54, 47, 55, 62, 63,
]

# Quantizer steps in half units, scale index 0 to 7
STEPS = [1, 2, 3, 5, 8, 12, 18, 28]

ENTRY_DC = 192
ENTRY_EOB = 207
ENTRY_ESCAPE = 208
USED_ENTRIES = 209
RUN_LEVEL_RUNS = 16
RUN_LEVEL_LEVELS = 12


def weight(component_class, v, u):
    if component_class == 0:
        return 16 + (3 * (u + v)) // 2
    return 16 + (7 * (u + v)) // 4


def factor(step, weight_value):
    # Round 8192 / (step * weight) half up, so a weight of 16 at step 1 saturates at 255
    divisor = step * weight_value
    return max(1, min(255, (2 * 8192 + divisor) // (2 * divisor)))


def quantizer_table():
    table = []
    for scale in range(8):
        for component_class in range(2):
            for group in range(16):
                word = 0
                for i in range(4):
                    raster = ZIGZAG[4 * group + i]
                    w = weight(component_class, raster // 8, raster % 8)
                    word |= factor(STEPS[scale], w) << (8 * i)
                table.append(word)
    return table


def event_weights():
    # Assume event probabilities of camera content at the middle scales, in units of 2^-40
    unit = 1 << 40
    probability = {}
    mass = 0.0
    for run in range(RUN_LEVEL_RUNS):
        for level in range(1, RUN_LEVEL_LEVELS + 1):
            if run == 0:
                p = level ** -1.3
            else:
                p = 0.29 * 0.65 ** (run - 1) * level ** -2.4
            probability[RUN_LEVEL_LEVELS * run + level - 1] = p
            mass += p
    for entry in probability:
        probability[entry] *= 0.72 / mass
    dc_sizes = [0.003, 0.002, 0.0025, 0.005, 0.01, 0.018, 0.02, 0.018,
                0.009, 0.006, 0.003, 0.002, 0.001, 0.0003, 0.00004]
    for size, p in enumerate(dc_sizes):
        probability[ENTRY_DC + size] = p
    probability[ENTRY_EOB] = 0.09
    probability[ENTRY_ESCAPE] = 0.07
    return {entry: max(1, int(p * unit)) for entry, p in probability.items()}


def huffman_lengths(weights):
    heap = []
    for order, entry in enumerate(sorted(weights)):
        heap.append((weights[entry], order, [entry]))
    heapq.heapify(heap)
    lengths = {entry: 0 for entry in weights}
    order = len(heap)
    while len(heap) > 1:
        weight_a, _, entries_a = heapq.heappop(heap)
        weight_b, _, entries_b = heapq.heappop(heap)
        for entry in entries_a + entries_b:
            lengths[entry] += 1
        heapq.heappush(heap, (weight_a + weight_b, order, entries_a + entries_b))
        order += 1
    return lengths


def length_limit(entry):
    if ENTRY_DC <= entry < ENTRY_EOB:
        return 18
    if entry == ENTRY_ESCAPE:
        return 12
    return 27


def code_table():
    lengths = huffman_lengths(event_weights())
    for entry, length in lengths.items():
        assert 1 <= length <= length_limit(entry), (entry, length)

    # Assign canonical codes in order of length, then entry
    table = [0] * 256
    code = 0
    previous_length = 0
    for entry in sorted(lengths, key=lambda e: (lengths[e], e)):
        length = lengths[entry]
        code <<= length - previous_length
        table[entry] = (length << 27) | code
        code += 1
        previous_length = length
    assert code == 1 << previous_length, "code is not complete"
    return table
