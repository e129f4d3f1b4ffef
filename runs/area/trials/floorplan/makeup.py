#!/usr/bin/env python3
"""Outline make-up of a placed DEF"""
import re, sys, collections

def lef_sizes(paths):
    sizes = {}
    for p in paths:
        name = None
        for line in open(p):
            m = re.match(r'\s*MACRO (\S+)', line)
            if m:
                name = m.group(1)
            m = re.match(r'\s*SIZE ([\d.]+) BY ([\d.]+)', line)
            if m and name:
                sizes[name] = (float(m.group(1)), float(m.group(2)))
    return sizes

def union_area(rects):
    xs = sorted({r[0] for r in rects} | {r[2] for r in rects})
    total = 0.0
    for a, b in zip(xs, xs[1:]):
        spans = sorted((r[1], r[3]) for r in rects if r[0] <= a and r[2] >= b)
        length, end = 0.0, None
        start = None
        for y0, y1 in spans:
            if end is None or y0 > end:
                if end is not None:
                    length += end - start
                start, end = y0, y1
            else:
                end = max(end, y1)
        if end is not None:
            length += end - start
        total += (b - a) * length
    return total

def clip(r, c):
    x0, y0, x1, y1 = max(r[0], c[0]), max(r[1], c[1]), min(r[2], c[2]), min(r[3], c[3])
    return (x0, y0, x1, y1) if x0 < x1 and y0 < y1 else None

def read_def(path, sizes):
    dbu = 1000.0
    rows, blockages, macros = [], [], []
    cell_area = collections.Counter()
    section = None
    with open(path) as f:
        for line in f:
            if line.startswith('UNITS DISTANCE MICRONS'):
                dbu = float(line.split()[3])
            elif line.startswith('ROW '):
                t = line.split()
                master = t[2]
                x, y = float(t[3]) / dbu, float(t[4]) / dbu
                nx, ny = int(t[7]), int(t[9])
                sx = float(t[11]) / dbu
                w, h = sizes.get(master, (0.48, 3.78))
                rows.append((x, y, x + nx * sx if nx > 1 else x + w, y + h))
            elif line.startswith('COMPONENTS'):
                section = 'comp'
            elif line.startswith('END COMPONENTS'):
                section = None
            elif line.startswith('BLOCKAGES'):
                section = 'blk'
            elif line.startswith('END BLOCKAGES'):
                section = None
            elif section == 'comp':
                m = re.match(r'\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)', line)
                if m:
                    name, master, x, y, o = m.groups()
                    w, h = sizes[master]
                    x, y = float(x) / dbu, float(y) / dbu
                    if master.startswith('RM_'):
                        if o in ('E', 'W', 'FE', 'FW'):
                            w, h = h, w
                        macros.append((name, master, (x, y, x + w, y + h), o))
                    elif not re.match(r'sg13g2_(fill|decap)_', master):
                        cell_area[master] += w * h
            elif section == 'blk':
                m = re.match(r'\s*- PLACEMENT( \+ SOFT)? RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)', line)
                if m:
                    soft = bool(m.group(1))
                    r = tuple(float(v) / dbu for v in m.groups()[1:])
                    blockages.append((soft, r))
    return dbu, rows, blockages, macros, cell_area

if __name__ == '__main__':
    lefs = sys.argv[2:]
    sizes = lef_sizes(lefs)
    dbu, rows, blockages, macros, cell_area = read_def(sys.argv[1], sizes)
    boxes = rows + [m[2] for m in macros]
    core = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    hard = [clip(r, core) for s, r in blockages if not s]
    hard = [r for r in hard if r]
    macro_rects = [clip(m[2], core) for m in macros]
    taken = union_area(macro_rects + hard)
    macro_area = union_area(macro_rects)
    keep_out_area = taken - macro_area
    cells = sum(cell_area.values())
    print('core %.2f %.2f %.2f %.2f  %.2f x %.2f = %.0f um2' % (core + (core[2]-core[0], core[3]-core[1], core_area)))
    print('macros %.0f um2, keep-outs beyond them %.0f um2, placeable %.0f um2' % (macro_area, keep_out_area, core_area - taken))
    print('cells %.0f um2 (fill and decap excluded), utilization %.2f%%' % (cells, 100 * cells / (core_area - taken)))
    # Keep-outs by kind
    pin, side, gap, strip, other = [], [], [], [], []
    for r in hard:
        w, h = r[2] - r[0], r[3] - r[1]
        if abs(h - 30.0) < 0.01 or abs(w - 30.0) < 0.01:
            pin.append(r)
        elif abs(w - 2.4) < 0.01 or abs(h - 2.4) < 0.01:
            side.append(r)
        elif abs(w - 5.6) < 0.01:
            gap.append(r)
        elif abs(h - 3.78) < 0.01:
            strip.append(r)
        else:
            other.append(r)
    for name, group in (('pin-edge', pin), ('side', side), ('pair gap', gap), ('edge-bus rows', strip), ('other', other)):
        print('%-14s %3d rects, %9.0f um2 alone, %9.0f um2 beyond macros and earlier kinds' % (
            name, len(group), union_area(group) if group else 0, 0))
    for m in sorted(macros, key=lambda m: (m[2][1], m[2][0])):
        print('%-28s %-34s %8.2f %8.2f %8.2f %8.2f %s' % ((m[0], m[1]) + m[2] + (m[3],)))
