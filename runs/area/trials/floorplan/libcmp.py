#!/usr/bin/env python3
"""Timing tables of two SRAM Liberty files"""
import re, sys
def tables(path):
    out = {}
    stack = []
    group_re = re.compile(r'\s*(\w+)\s*\(([^)]*)\)\s*\{')
    cur = None
    text = open(path).read().replace('\\\n', ' ')
    for line in text.split('\n'):
        m = group_re.match(line)
        if m:
            stack.append((m.group(1), m.group(2).strip().strip('"')))
            if m.group(1) == 'timing':
                cur = {'vals': {}}
            continue
        if cur is not None:
            for attr in ('timing_type', 'related_pin'):
                a = re.match(r'\s*%s\s*:\s*"?([\w\[\]:]+)"?' % attr, line)
                if a: cur[attr] = a.group(1)
            v = re.match(r'\s*values\s*\((.*)\)\s*;', line)
            if v and stack:
                cur['vals'][stack[-1][0]] = [float(x) for x in re.findall(r'-?\d+\.?\d*', v.group(1))]
        if line.strip().startswith('}') and stack:
            kind, arg = stack.pop()
            if kind == 'timing' and cur is not None:
                pin = [s for s in stack if s[0] in ('pin', 'bus')]
                pname = re.sub(r'\[.*', '', pin[-1][1]) if pin else '-'
                for k, vals in cur['vals'].items():
                    key = (pname, cur.get('timing_type', '-'), cur.get('related_pin', '-'), k)
                    lo, hi = out.get(key, (1e9, -1e9))
                    out[key] = (min(lo, min(vals)), max(hi, max(vals)))
                cur = None
    return out
a = tables(sys.argv[1]); b = tables(sys.argv[2])
for k in sorted(set(a) | set(b)):
    if 'BIST' in k[0] or 'power' in k[3]: continue
    fa = '%.3f..%.3f' % a[k] if k in a else '-'
    fb = '%.3f..%.3f' % b[k] if k in b else '-'
    print('%-8s %-16s %-6s %-18s %-14s %s' % (k + (fa, fb)))
