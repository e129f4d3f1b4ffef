#!/usr/bin/env python3
"""Repair buffers against the fanout-8 minimum"""
import sys,re,argparse,math
from collections import Counter,defaultdict
from layout_paths import CELL_LEFS, DEFAULT_DEF
from area_breakdown import *

parser=argparse.ArgumentParser(description=__doc__)
parser.add_argument('--def',dest='layout',default=DEFAULT_DEF,help='final layout (default %(default)s)')
args=parser.parse_args()
masters,sites=read_lefs(CELL_LEFS)
layout=read_def(args.layout)
nl=layout_netlist(masters,layout)
inst={n:m for n,(m,_) in layout['instances'].items()}
rep={n for n in inst if re.match(REPAIR_NAMES,n)}; hold={n for n in inst if re.match(HOLD_NAMES,n)}
ins=rep|hold
roots=defaultdict(list)
for n in rep: roots[source_through(nl,n,ins)].append(n)
drv={v:k for k,v in nl.drivers.items()}
tot=Counter()
for d,cells in roots.items():
    if d is None: continue
    net=drv.get(d)
    if net is None: continue
    k=len(loads_through(nl,net,ins))
    if k>8:
        tot['cells']+=len(cells); tot['min']+=math.ceil((k-8)/7)
        tot['area']+=sum(round(masters[inst[c]]['width']*1000)*round(masters[inst[c]]['height']*1000)/1e6 for c in cells)
    if d==('PORT','scan_en'): print('scan_en loads',k,'cells',len(cells),'min',math.ceil((k-8)/7))
print(tot)
