"""Draws the slice and row hash masks, checking that each way's row bits and the
slice bits are independent. Its output is typed into rtl/common/gtpu_pkg.sv and
the interface document."""
import random
r = random.Random(0x47545055)
def rank(vs):
    rows=list(vs); rk=0
    for bit in range(32):
        piv=[i for i,v in enumerate(rows) if (v>>bit)&1]
        if not piv: continue
        p=rows.pop(piv[0]); rk+=1
        rows=[v^p if (v>>bit)&1 else v for v in rows]
    return rk
while True:
    sl=[r.getrandbits(32) for _ in range(2)]
    dl=[[r.getrandbits(32) for _ in range(8)] for _ in range(4)]
    ul=[[r.getrandbits(32) for _ in range(8)] for _ in range(4)]
    ok = all(rank(sl+w)==10 for w in dl+ul) and all(rank(dl[a]+dl[b])>=16 and rank(ul[a]+ul[b])>=16 for a in range(4) for b in range(a+1,4))
    if ok: break
print("slice", [hex(x) for x in sl])
for k,w in enumerate(dl): print("dl",k," ".join("%08x"%x for x in w))
for k,w in enumerate(ul): print("ul",k," ".join("%08x"%x for x in w))
