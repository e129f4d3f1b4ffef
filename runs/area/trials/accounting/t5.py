#!/usr/bin/env python3
"""Hold buffers on scan links between gated clock trees"""
import sys,re,argparse
from collections import Counter
from layout_paths import CELL_LEFS, DEFAULT_DEF
from area_breakdown import *

parser=argparse.ArgumentParser(description=__doc__)
parser.add_argument('--def',dest='layout',default=DEFAULT_DEF,help='final layout (default %(default)s)')
parser.add_argument('--chains',required=True,help="scan_chains.txt of the layout's metal-only or flow build")
args=parser.parse_args()
masters,sites=read_lefs(CELL_LEFS)
layout=read_def(args.layout)
nl=layout_netlist(masters,layout)
def clock_root(inst):
    # walk up CLK net through clock buffers to a clock gate or port; return (root, leafdriver)
    net=[n for p,n in nl.inputs[inst] if p=='CLK']
    if not net: return None
    d=nl.drivers.get(net[0]); leaf=d[0] if d else None
    for _ in range(60):
        if d is None: return ('none',leaf)
        if d[0]=='PORT': return (d[1],leaf)
        m=nl.instances[d[0]]
        if 'lgcp' in m: return (d[0].split('.')[0],leaf)
        ins=[n for p,n in nl.inputs[d[0]]]
        d=nl.drivers.get(ins[0])
    return ('deep',leaf)
hold={n for n in layout['instances'] if re.match(r'^hold\d+$',n)}
buffers={n for n,(m,_) in layout['instances'].items() if re.match(r'^sg13g2_(buf|inv|dlygate)',m) and not n.startswith('clkbuf')}
c=Counter(); same_leaf=Counter()
for h in hold:
    sinks=[(l,p) for l,p in sinks_through(nl,h,hold) if p=='SCD']
    if not sinks: continue
    src=source_through(nl,h,hold|buffers)
    if not src or src[0]=='PORT': continue
    a=clock_root(src[0]); b=clock_root(sinks[0][0])
    c[(a[0],b[0])]+=1
    same_leaf[a[1]==b[1]]+=1
for k,v in c.most_common(): print(v,k)
print(same_leaf)
chains={}
for line in open(args.chains):
    w=line.split()
    if not w or w[0].startswith('#') or w[0]=='chain': continue
    chains.setdefault(int(w[0]),[]).append(w[2].replace('\\',''))
cross=0; links=0
for ch,m in chains.items():
    roots=[(clock_root(i) or ("none",))[0] if i in nl.instances else None for i in m]
    for a,b in zip(roots,roots[1:]):
        links+=1; cross+= a!=b
print('links',links,'crossing gated domains',cross)
dom=Counter()
for h in hold:
    src=source_through(nl,h,hold|buffers)
    if not src or src[0]=='PORT':
        dom[('port',src[1] if src else None)]+=1; continue
    net=[n for p,n in nl.inputs[src[0]] if p=='CLK']
    d=nl.drivers.get(net[0]) if net else None
    for _ in range(80):
        if d is None or d[0]=='PORT': break
        ins=[n for p,n in nl.inputs[d[0]] if p in ('A','CLK')]
        d=nl.drivers.get(ins[0]) if ins else None
    dom[d[1] if d else None]+=1
print(dom)
