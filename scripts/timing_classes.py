#!/usr/bin/env python3
# Groups the failing endpoints of a sign-off timing table (timing/MODE/CORNER/sta.tsv)
# by check, module and pin, and prints the 14 classes with the most negative total.
# Usage: scripts/timing_classes.py build/signoff/LEVEL/timing/MODE/CORNER/sta.tsv ...
import sys,re,collections
for f in sys.argv[1:]:
    g=collections.defaultdict(lambda:[0,0.0,0.0])
    for line in open(f):
        p=line.rstrip('\n').split('\t')
        if p[0]!='slack': continue
        s=float(p[4])
        if s>=0: continue
        ep=p[5]
        mod=ep.split('.')[0] if '.' in ep.split('/')[0] else re.sub(r'\[.*|\$.*|/.*','',ep)
        pin=ep.split('/')[-1] if '/' in ep else 'port'
        k=(p[1]+'/'+p[2],mod,pin)
        e=g[k]; e[0]+=1; e[1]=min(e[1],s); e[2]+=s
    print('==',f)
    for k,v in sorted(g.items(), key=lambda kv: kv[1][2])[:14]:
        print('%-14s %-22s %-5s %6d %9.1f %10.1f'%(k[0],k[1],k[2],v[0],v[1]*1000,v[2]))
