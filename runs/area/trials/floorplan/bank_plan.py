#!/usr/bin/env python3
"""Bank plan of the window in 1024x64 SRAMs"""
import sys

ZZ = [0, 1, 8, 16, 9, 2, 3, 10, 17, 24, 32, 25, 18, 11, 4, 5, 12, 19, 26, 33, 40, 48, 41, 34, 27, 20, 13, 6, 7, 14,
      21, 28, 35, 42, 49, 56, 57, 50, 43, 36, 29, 22, 15, 23, 30, 37, 44, 51, 58, 59, 52, 45, 38, 31, 39, 46, 53, 60,
      61, 54, 47, 55, 62, 63]
ZIG = {raster: z for z, raster in enumerate(ZZ)}
SWAPPED = (9, 12)
# Take --rule z1 to see the plain rule bank = z[1] refused
rule = sys.argv[sys.argv.index('--rule') + 1] if '--rule' in sys.argv else 'plan'


def bank(z):
    g, i = z >> 2, z & 3
    if rule == 'z1':
        return i >> 1
    return (i >> 1) ^ (i & 1 if g in SWAPPED else 0)


def lane(z):
    """Lane of the 64-bit word: group bit 0, then the coefficient's place in its bank's half of the group."""
    g, i = z >> 2, z & 3
    place = (i >> 1) if (g in SWAPPED and rule != 'z1') else (i & 1)
    return 2 * (g & 1) + place


def word(z):
    """Word within a block; the address is {slot[3:0], block[2:0], word[2:0]}."""
    return (z >> 2) >> 1


# Fail where a write pair shares a bank or a zigzag group needs more than one word of each bank
faults = 0

# Pairs that the DCT writes in one cycle: F[v][u] and F[v+4][u]
pairs = [(ZIG[8 * v + u], ZIG[8 * (v + 4) + u]) for v in range(4) for u in range(8)]
clash = [(a, b) for a, b in pairs if bank(a) == bank(b)]
print('%d write pairs, %d in one bank' % (len(pairs), len(clash)))
faults += len(clash)

# Every place of a block is used once
places = {(bank(z), word(z), lane(z)) for z in range(64)}
print('%d positions in %d places of (bank, word, lane)' % (64, len(places)))
faults += 64 - len(places)

# A group needs one word of each bank
for g in range(16):
    members = [4 * g + i for i in range(4)]
    words = {(bank(z), word(z)) for z in members}
    if len(words) != 2 or {b for b, w in words} != {0, 1}:
        print('group %d spans %s' % (g, sorted(words)))
        faults += 1

# Search the simpler rules: the bank from the group alone, or bit 0 or 1 of z flipped by the group
def two_colour(edges):
    colour = {}
    for start in range(16):
        if start in colour:
            continue
        colour[start] = 0
        stack = [start]
        while stack:
            node = stack.pop()
            for other, parity in edges[node]:
                if other not in colour:
                    colour[other] = colour[node] ^ parity
                    stack.append(other)
                elif colour[other] != colour[node] ^ parity:
                    return None
    return colour


for name, bit in (('group alone', None), ('z[0] flipped by group', 0), ('z[1] flipped by group', 1)):
    edges = {g: [] for g in range(16)}
    for a, b in pairs:
        parity = 1 if bit is None else 1 ^ ((a >> bit) & 1) ^ ((b >> bit) & 1)
        edges[a >> 2].append((b >> 2, parity))
        edges[b >> 2].append((a >> 2, parity))
    print('rule of the form %s: %s' % (name, 'found' if two_colour(edges) else 'none keeps the pairs apart'))

# Plan table: for each group, the bank and lane of its four positions
print('group  positions  banks  lanes')
for g in range(16):
    members = [4 * g + i for i in range(4)]
    print('%5d  %2d-%2d      %s   %s' % (g, 4 * g, 4 * g + 3, ''.join(str(bank(z)) for z in members),
                                          ' '.join(str(lane(z)) for z in members)))
print('FAIL: %d faults' % faults if faults else 'PASS: every write pair in two banks, every group in one word a bank')
sys.exit(1 if faults else 0)
