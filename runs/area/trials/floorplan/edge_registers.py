#!/usr/bin/env python3
"""Window registers' distance from the SRAM pin edge"""
import re, sys, collections, statistics

edges = {}
places = collections.defaultdict(list)
for line in open(sys.argv[1]):
    m = re.match(r'\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)', line)
    if not m:
        continue
    name, master, x, y, orient = m.groups()
    y = int(y) / 1000
    name = name.replace('\\', '')
    if master.startswith('RM_IHPSG13_1P_512x64'):
        edges[name.split('.')[0]] = (orient, y)
        continue
    m = re.match(r'(u_sram_win_[ab]\d)\.dout\[', name)
    if m:
        places[(m.group(1), 'DOUT registers')].append(y)
    m = re.match(r'u_window\.(sram_din|sram_addr|sram_lane|ws_men|ws_wen|ws_ren)\[(\d)\]', name)
    if m:
        index = int(m.group(2))
        places[('u_sram_win_%s%d' % ('ab'[index // 4], index % 4), 'input flops')].append(y)

for (sram, kind), ys in sorted(places.items()):
    orient, y0 = edges[sram]
    if orient == 'FS':
        distance = sorted(y - (y0 + 191.34) for y in ys)
    else:
        distance = sorted(y0 - (y + 3.78) for y in ys)
    print('%-15s %-15s %3d cells: %.1f to %.1f um from the pin edge, median %.1f' % (
        sram, kind, len(ys), distance[0], distance[-1], statistics.median(distance)))
