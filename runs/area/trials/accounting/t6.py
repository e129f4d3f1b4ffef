#!/usr/bin/env python3
"""Repair buffers by the loads of the net they split"""
import sys,re,argparse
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
def area(m): return round(masters[m]['width']*1000)*round(masters[m]['height']*1000)/1e6
rep={n for n in inst if re.match(REPAIR_NAMES,n)}
hold={n for n in inst if re.match(HOLD_NAMES,n)}
bufs={n for n,m in inst.items() if re.match(r'^sg13g2_(buf|inv|dlygate)',m) and not re.match(CLOCK_TREE_NAMES,n)}
through=rep|hold|bufs
roots=defaultdict(list)
for n in rep:
    d=source_through(nl,n,through)
    roots[d].append(n)
bucket=Counter(); bcount=Counter(); bnets=Counter()
for d,cells in roots.items():
    # sinks of the whole tree from the root net
    if d is None: continue
    if d[0]=='PORT':
        net=[k for k,v in nl.drivers.items() if v==d][0]
    else:
        net=[k for k,v in nl.drivers.items() if v==d] if d[1] else []
        net=net[0] if net else None
    if net is None: continue
    sinks=set()
    stack=[net]; seen=set()
    while stack:
        x=stack.pop()
        if x in seen: continue
        seen.add(x)
        for l,p in nl.loads.get(x,[]):
            if l!='PORT' and l in through:
                stack.extend(nl.outputs.get(l,[]))
            elif l=='PORT' or masters[inst[l]]['class']!='CORE ANTENNACELL':
                sinks.add((l,p))
    k=len(sinks)
    b='1-8' if k<=8 else '9-16' if k<=16 else '17-64' if k<=64 else '65-512' if k<=512 else '>512'
    a=sum(area(inst[c]) for c in cells)
    bucket[b]+=a; bcount[b]+=len(cells); bnets[b]+=1
for b in ['1-8','9-16','17-64','65-512','>512']: print(b, bnets[b], bcount[b], round(bucket[b]))
import math
actual=0; minimum=0; amin=0
for d,cells in roots.items():
    if d is None: continue
    net=[k for k,v in nl.drivers.items() if v==d]
    if not net: continue
    net=net[0]
    sinks=set(); stack=[net]; seen=set()
    while stack:
        x=stack.pop()
        if x in seen: continue
        seen.add(x)
        for l,p in nl.loads.get(x,[]):
            if l!='PORT' and l in through: stack.extend(nl.outputs.get(l,[]))
            elif l=='PORT' or masters[inst[l]]['class']!='CORE ANTENNACELL': sinks.add((l,p))
    k=len(sinks)
    if k>8:
        actual+=len(cells); m=math.ceil((k-8)/7); minimum+=m
print('nets over 8 loads: repair buffers',actual,'fanout-8 minimum',minimum)
