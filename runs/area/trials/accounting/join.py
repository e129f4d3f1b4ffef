#!/usr/bin/env python3
"""Hold buffers that sign-off's slack needs, by endpoint class"""
import re,sys,argparse
from collections import Counter

parser=argparse.ArgumentParser(description=__doc__)
parser.add_argument('signoff',nargs='?',default='signoff_flow.txt',help="signoff_slack.tcl's endpoints of one mode")
parser.add_argument('--with-buffers',default='with_buffers.txt',help="hold_trial.tcl's endpoints with the hold buffers")
parser.add_argument('--without-buffers',default='without_buffers.txt',help='and without them')
args=parser.parse_args()

def load(p):
    d={}
    for l in open(p):
        s,e,st=l.split()
        d[e]=(float(s),st)
    return d
w=load(args.with_buffers); wo=load(args.without_buffers); so=load(args.signoff)
def cls(e):
    if e.endswith('/SCD'): return 'scan shift (SCD)'
    if e.startswith('u_sram') and '/' in e:
        pin=re.sub(r'\[\d+\]','',e.split('/')[1]); role='window' if 'win' in e else ('FIFO' if 'fifo' in e else 'table')
        return f'SRAM {"BIST " if "BIST" in pin else ""}input'
    if '/' not in e: return 'output port'
    return 'register input'
res=Counter(); worst={}
need=[]
for e,(s,st) in wo.items():
    if e not in w: continue
    delta=w[e][0]-s
    if delta<0.005: continue
    base=so.get(e,(0.2,None))[0]
    est=base-delta
    need.append((est,e,delta,base))
for t in (0.0,0.05,0.1):
    c=Counter(cls(e) for est,e,d,b in need if est<t)
    print('threshold',t,'endpoints below:',sum(c.values()),dict(c))
print('endpoints whose slack the hold buffers raise:',len(need), Counter(cls(e) for _,e,_,_ in need))
need.sort()
for x in need[:15]: print('%.3f %s delta %.3f signoff %.3f'%x)
