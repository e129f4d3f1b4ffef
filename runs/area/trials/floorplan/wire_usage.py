#!/usr/bin/env python3
"""Wire occupancy along the macros' pin edges"""
import sys, re, collections
sys.path.insert(0, __import__('os').path.dirname(__import__('os').path.abspath(__file__)))
from makeup import lef_sizes, read_def

PITCH = {'Metal2': 0.48, 'Metal3': 0.42, 'Metal4': 0.48, 'Metal5': 0.42}
BIN = 7.2
def_path = sys.argv[1]
sizes = lef_sizes(sys.argv[2:])
dbu, rows, blockages, macros, cell_area = read_def(def_path, sizes)

# Wire length per layer in bins of 7.2 um, split by the bin lines
length = {layer: collections.defaultdict(float) for layer in PITCH}

def add_segment(layer, x0, y0, x1, y1):
    """Coordinates in database units; bins of 7.2 um."""
    if layer not in length:
        return
    size = int(round(BIN * dbu))
    if y0 == y1:
        a, b = sorted((x0, x1))
        j = y0 // size
        x = a
        while x < b:
            i = x // size
            end = min(b, (i + 1) * size)
            length[layer][(i, j)] += (end - x) / dbu
            x = end
    elif x0 == x1:
        a, b = sorted((y0, y1))
        i = x0 // size
        y = a
        while y < b:
            j = y // size
            end = min(b, (j + 1) * size)
            length[layer][(i, j)] += (end - y) / dbu
            y = end

point = re.compile(r'\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)')
section = None
with open(def_path) as f:
    for line in f:
        if line.startswith('NETS '):
            section = 'nets'
            continue
        if line.startswith('END NETS'):
            break
        if section != 'nets':
            continue
        m = re.search(r'(?:ROUTED|NEW)\s+(\S+)\s+(.*)', line)
        if not m:
            continue
        layer, rest = m.group(1), m.group(2)
        if 'RECT' in rest or 'VIRTUAL' in rest:
            rest = rest.split('RECT')[0].split('VIRTUAL')[0]
        last = None
        for px, py in point.findall(rest):
            x = last[0] if px == '*' else int(px)
            y = last[1] if py == '*' else int(py)
            if last is not None:
                add_segment(layer, last[0], last[1], x, y)
            last = (x, y)

def strip(x0, y0, x1, y1):
    columns = [i for i in range(int(x0 // BIN), int(x1 // BIN) + 1) if x0 <= (i + 0.5) * BIN <= x1]
    rows = [j for j in range(int(y0 // BIN), int(y1 // BIN) + 1) if y0 <= (j + 0.5) * BIN <= y1]
    out = {}
    for layer, bins in length.items():
        used = sum(bins.get((i, j), 0.0) for i in columns for j in rows)
        tracks = len(columns) * len(rows) * BIN * BIN / PITCH[layer]
        out[layer] = (used, tracks)
    return out

bands = [(0, 14.4), (14.4, 28.8), (28.8, 43.2), (43.2, 57.6), (57.6, 86.4)]
print('macro\tedge\tband_um\tlayer\twire_um\ttrack_um\tpercent')
for name, master, (x0, y0, x1, y1), orient in sorted(macros, key=lambda m: (m[2][1] < 500, m[2][0])):
    edge = 'north' if orient == 'FS' else 'south'
    for near, far in bands:
        if edge == 'north':
            r = strip(x0, y1 + near, x1, y1 + far)
        else:
            r = strip(x0, y0 - far, x1, y0 - near)
        for layer, (used, tracks) in r.items():
            print('%s\t%s\t%.1f-%.1f\t%s\t%.0f\t%.0f\t%.1f' % (name.replace('.u_macro', ''), edge, near, far, layer,
                                                            used, tracks, 100 * used / tracks))
    used, tracks = strip(x0, y0, x1, y1)['Metal5']
    print('%s\t%s\tover\tMetal5\t%.0f\t%.0f\t%.1f' % (name.replace('.u_macro', ''), edge, used, tracks, 100 * used / tracks))
for label, rect in (('reference', (800, 300, 1400, 600)),):
    for layer, (used, tracks) in strip(*rect).items():
        print('%s\t-\t-\t%s\t%.0f\t%.0f\t%.1f' % (label, layer, used, tracks, 100 * used / tracks))
