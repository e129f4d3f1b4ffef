#!/usr/bin/env python3
"""Outlines at 56% for the tiers of candidates"""
import argparse
import math
import sys

CORE_WIDTH, DIE_WIDTH, ROW, MARGIN = 3269.76, 3288.96, 3.78, 22.68
TODAY_DIE = DIE_WIDTH * 1164.24
WINDOW_ROW = 336.46

# Layout saving of each candidate in um2: RTL trials are their unit's saving times 1.2705, layout trials measured
SAVINGS = {
    'a1': 5242,
    'd1': 29282,
    'd2': 6507,
    'd3': 1119,
    'b2': 11766,
    'e': 11111,
    'f': 3531,
    'dct_graphs': 2588,
    'dct_gates': 43349,
    'dct_latches': 79646,
    'dct_srams': 175494 - 2900,
    'h': 28100,
}

# Macros that a candidate adds, with their keep-outs, in um2 of core
MACROS = {'dct_srams': 113596}

# Pairs that share a saving: the window's flops in d2 and h, and each DCT figure includes the shorter graphs
EXCLUSIVE = [('d2', 'h'), ('dct_graphs', 'dct_gates'), ('dct_graphs', 'dct_latches'), ('dct_graphs', 'dct_srams'),
             ('dct_gates', 'dct_latches'), ('dct_gates', 'dct_srams'), ('dct_latches', 'dct_srams')]

# Pairs that share part of a saving: ties in groups of 16 hold 20 window ties with h, not 40, and h already counts
# 260 of the 480 that e takes away
SHARED = {('e', 'h'): 240 * 7.2576}

# Plans: cells of the plan's trial netlist, core area no cell can take, floor of the core height
PLANS = {
    'single row, 15/30': (1006606, 1662409, WINDOW_ROW + 15 + 100 + 30 + 219.77),
    'rows, 30/30': (1012767, 1940571, 382.68 + 2 * (80 + 219.77 + 30) + 99.34),
    'rows, FIFOs staggered, 15/30': (1012767, 1846433, 382.68 + 2 * 80 + 118.78 + 219.77 + 60 + 99.34),
}

TIERS = [
    ('1', 'single row, 15/30', ['h', 'a1', 'd1', 'd3', 'e', 'f', 'dct_graphs']),
    ('2', 'single row, 15/30', ['h', 'a1', 'd1', 'd3', 'e', 'f', 'dct_gates', 'b2']),
    ('3', 'single row, 15/30', ['h', 'a1', 'd1', 'd3', 'e', 'f', 'dct_srams', 'b2']),
    ('3, latches', 'single row, 15/30', ['h', 'a1', 'd1', 'd3', 'e', 'f', 'dct_latches', 'b2']),
    ('today', 'rows, 30/30', ['a1', 'd1', 'd2', 'd3', 'e', 'f', 'dct_graphs']),
    ('1, today\'s macros', 'rows, FIFOs staggered, 15/30', ['a1', 'd1', 'd2', 'd3', 'e', 'f', 'dct_graphs']),
    ('2, today\'s macros', 'rows, FIFOs staggered, 15/30', ['a1', 'd1', 'd2', 'd3', 'e', 'f', 'dct_gates', 'b2']),
]

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument('--add', action='append', default=[], help='add a candidate to every tier')
args = parser.parse_args()


def saving(names):
    for first, second in EXCLUSIVE:
        if first in names and second in names:
            sys.exit(f'FAIL: {first} and {second} share their saving, a tier may take only one')
    total = sum(SAVINGS[name] for name in names)
    for (first, second), shared in SHARED.items():
        if first in names and second in names:
            total -= shared
    return total


# Compute each tier's outline and check it against the plan's floor
print('%-20s %-30s %8s %8s %8s %8s %-20s %10s %10s %6s' % (
    'tier', 'plan', 'saving', 'A', 'core h', 'band', 'die', 'die um2', 'saved', ''))
for tier, plan, names in TIERS:
    names = names + args.add
    cells, taken, floor = PLANS[plan]
    cut = saving(names)
    taken += sum(MACROS.get(name, 0) for name in names)
    needed = ((cells - cut) / 0.56 + taken) / CORE_WIDTH
    height = math.ceil(max(needed, floor) / ROW - 1e-9) * ROW
    die = DIE_WIDTH * (height + MARGIN)
    band = height - WINDOW_ROW if plan.startswith('single') else height - 382.68
    bound = 'floor' if needed < floor else ''
    print('%-20s %-30s %8.0f %8.0f %8.2f %8.2f %-20s %10.0f %10.0f %5.1f%% %s' % (
        tier, plan, cut, cells - cut, height, band, '%.2f x %.2f' % (DIE_WIDTH, height + MARGIN), die,
        TODAY_DIE - die, 100 * (1 - die / TODAY_DIE), bound))
    print('%-20s %s' % ('', ' '.join(names)))
