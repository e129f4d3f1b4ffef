#!/usr/bin/env python3
"""Cells on macros and hard keep-outs"""
import sys, re
sys.path.insert(0, __import__('os').path.dirname(__import__('os').path.abspath(__file__)))
from makeup import lef_sizes
sizes = lef_sizes(sys.argv[2:])
dbu = 1000.0
cells, hard, macros = [], [], []
section = None
for line in open(sys.argv[1]):
    if line.startswith('COMPONENTS'): section = 'c'
    elif line.startswith('END COMPONENTS'): section = None
    elif line.startswith('BLOCKAGES'): section = 'b'
    elif line.startswith('END BLOCKAGES'): section = None
    elif section == 'c':
        m = re.match(r'\s*- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)', line)
        if m:
            name, master, st, x, y, o = m.groups()
            w, h = sizes[master]
            r = (float(x) / dbu, float(y) / dbu, float(x) / dbu + w, float(y) / dbu + h)
            (macros if master.startswith('RM_') else cells).append((name, r))
    elif section == 'b':
        m = re.match(r'\s*- PLACEMENT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)', line)
        if m:
            hard.append(tuple(float(v) / dbu for v in m.groups()))
def over(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6
bad = [n for n, r in cells if any(over(r, k) for k in hard) or any(over(r, m[1]) for m in macros)]
print('%d cells placed, %d hard keep-outs, %d macros; %d cells overlap a macro or a hard keep-out' % (len(cells), len(hard), len(macros), len(bad)))
sys.exit(1 if bad else 0)
