"""Summary of runs/probes/clock_sinks.tcl's output: the spread of the
latest arrivals, each clock gate's registers, and the latest leaves.
Usage: python3 runs/probes/clock_summary.py sinks.txt [leaves]"""
import sys, collections, re
rows=[]
for line in open(sys.argv[1]):
    f=line.split()
    pin, arr, chain = f[0], float(f[1]), [c.split(':') for c in f[2:]]
    rows.append((pin,arr,chain))
arrs=[r[1] for r in rows]
print("sinks",len(rows),"min %.1f max %.1f spread %.1f"%(min(arrs),max(arrs),max(arrs)-min(arrs)))
# group by gate (ICG in chain) else 'free'
g=collections.defaultdict(list)
leaf=collections.defaultdict(list)
for pin,arr,chain in rows:
    gate=[c for c in chain if c[1].startswith('ICG')]
    key=gate[0][0]+" clk@"+gate[0][3] if gate else 'free'
    g[key].append(arr)
    leaf[(chain[0][0],chain[0][1],chain[0][2],chain[0][3])].append(arr)
for k,v in sorted(g.items(), key=lambda kv: min(kv[1])):
    print("%-60s n=%4d min %.1f max %.1f"%(k,len(v),min(v),max(v)))
print("leaves",len(leaf))
split=[(k,v) for k,v in leaf.items() if 'split' in k[0]]
print("split leaves",len(split), "sinks", sum(len(v) for k,v in split))
for k,v in sorted(leaf.items(), key=lambda kv:-max(kv[1]))[:int(sys.argv[2]) if len(sys.argv)>2 else 15]:
    print(" ".join(k), "n=%d min %.1f max %.1f"%(len(v),min(v),max(v)))
