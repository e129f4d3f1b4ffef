#!/usr/bin/env python3
"""Pin-edge usage by macro kind and depth band"""
import csv, collections, sys

def kind(name, master):
    if '1P_512x64' in master or '1P_1024x64' in master:
        return 'window'
    if '2P_512x32' in master:
        return 'fifo'
    if master.startswith('RM_'):
        return 'table'
    return name

def load(path):
    sums = collections.defaultdict(lambda: [0.0, 0.0, 0])
    for row in csv.DictReader(open(path), delimiter='\t'):
        key = (kind(row['macro'], row['master']), row['band_um'], row['layer'])
        entry = sums[key]
        entry[0] += float(row['usage'])
        entry[1] += float(row['capacity'])
        entry[2] += int(row['full_gcells'])
    return sums

def by_macro(path):
    sums = collections.defaultdict(lambda: [0.0, 0.0])
    depth = {'0-15': 'keep-out', '15-30': 'keep-out', '30-45': 'beyond', '45-60': 'beyond'}
    for row in csv.DictReader(open(path), delimiter='\t'):
        if row['band_um'] in depth:
            entry = sums[(row['macro'], depth[row['band_um']], row['layer'])]
            entry[0] += float(row['usage'])
            entry[1] += float(row['capacity'])
    for macro in sorted({key[0] for key in sums}):
        cells = []
        for part in ('keep-out', 'beyond'):
            cells.append('/'.join('%.0f' % (100 * sums[(macro, part, layer)][0] / sums[(macro, part, layer)][1])
                                  for layer in ('Metal2', 'Metal3', 'Metal4', 'Metal5')))
        metal5 = ['%.0f/%.0f' % tuple(sums[(macro, part, 'Metal5')]) for part in ('keep-out', 'beyond')]
        print('%-24s keep-out %s  beyond %s  Metal5 tracks %s' % (macro, cells[0], cells[1], '  '.join(metal5)))


if sys.argv[1] == '--by-macro':
    by_macro(sys.argv[2])
    sys.exit(0)

runs = [(p.split('=')[0], load(p.split('=')[1])) for p in sys.argv[1:]]
for k in ('window', 'table', 'fifo', 'reference'):
    for band in ('0-15', '15-30', '30-45', '45-60', '60-90', 'over', 'all'):
        cells = []
        for label, sums in runs:
            values = []
            full = 0
            for layer in ('Metal2', 'Metal3', 'Metal4', 'Metal5'):
                e = sums.get((k, band, layer))
                if e and e[1]:
                    values.append('%.0f' % (100 * e[0] / e[1]))
                    full += e[2]
                else:
                    values.append('-')
            cells.append('%s %s (%d full)' % (label, '/'.join(values), full))
        if any('-/-' not in c for c in cells):
            print('%-9s %-6s %s' % (k, band, '   '.join(cells)))
