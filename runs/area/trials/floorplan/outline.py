#!/usr/bin/env python3
"""Outline at 56% against the cell area"""
import math

CORE_WIDTH, DIE_WIDTH, ROW, MARGIN = 3269.76, 3288.96, 3.78, 22.68
TODAY_DIE = DIE_WIDTH * 1164.24

# Plan: cells of its trial netlist, area of the core that is not placeable, height floor set by the macros
PLANS = [
    ('rows, 30/30', 1012767, 1940571, 382.68 + 2 * (80 + 219.77 + 30) + 99.34),
    ('rows, FIFOs staggered, 30/30', 1012767, 1940571, 382.68 + 2 * 80 + 118.78 + 219.77 + 60 + 99.34),
    ('rows, 15/30', 1012767, 1846433, 382.68 + 2 * (80 + 219.77 + 30) + 99.34),
    ('single row, 30/30', 1006606, 1709478, 336.46 + 30 + 100 + 30 + 219.77),
    ('single row, 15/30', 1006606, 1662409, 336.46 + 15 + 100 + 30 + 219.77),
    ('single row, 15/15', 1006606, 1623096, 336.46 + 15 + 100 + 15 + 219.77),
]


def outline(cells, taken, floor):
    height = max((cells / 0.56 + taken) / CORE_WIDTH, floor)
    height = math.ceil(height / ROW - 1e-9) * ROW
    return height, DIE_WIDTH * (height + MARGIN)


print('%-30s %8s %9s %9s %9s %11s %7s' % ('plan', 'saving', 'cells', 'core h', 'die h', 'die um2', 'saved'))
for saving in (0, 50000, 100000, 150000, 200000):
    for name, cells, taken, floor in PLANS:
        height, die = outline(cells - saving, taken, floor)
        bound = ' floor' if height <= floor + ROW else ''
        print('%-30s %8d %9d %9.2f %9.2f %11.0f %6.1f%%%s' % (name, saving, cells - saving, height, height + MARGIN, die,
                                                          100 * (1 - die / TODAY_DIE), bound))

# Single row, 15 um at the windows and 30 um at the band macros, with the window's own estimated saving
WINDOW_SAVING = 28100
print()
print('single row 15/30 less the window saving of %d um2' % WINDOW_SAVING)
for saving in (0, 50000, 85000, 100000, 150000, 200000):
    cells = 1006606 - WINDOW_SAVING - saving
    height, die = outline(cells, 1662409, 0)
    print('dA %6d  A %7d  core %8.2f  die %.2f x %.2f  %9.0f um2  %.1f%% below today' % (
        saving, cells, height, DIE_WIDTH, height + MARGIN, die, 100 * (1 - die / TODAY_DIE)))
