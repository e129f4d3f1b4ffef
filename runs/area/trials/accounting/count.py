#!/usr/bin/env python3
"""Cells and area of layouts by kind"""
import sys,re,argparse
from collections import Counter
from layout_paths import CELL_LEFS
from area_breakdown import *

parser=argparse.ArgumentParser(description=__doc__)
parser.add_argument('defs',nargs='+',metavar='DEF',help='final layouts to count')
args=parser.parse_args()
masters,sites=read_lefs(CELL_LEFS)
synth=set()
for d in args.defs:
    layout=read_def(d)
    c=Counter(); a=Counter()
    for n,(m,_) in layout['instances'].items():
        k=layout_kind(n,m,masters,{},synth)
        if k is None: continue
        ar=round(masters[m]['width']*1000)*round(masters[m]['height']*1000)/1e6
        kind=k[0] if k[0]!='logic' else 'logic+other'
        c[kind]+=1; a[kind]+=ar; c['total']+=1; a['total']+=ar
    print(d)
    for k in sorted(c): print('  %-14s %6d %12.1f'%(k,c[k],a[k]))
