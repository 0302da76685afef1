"""Compare two GDS files that should hold the same layout.

Usage: python3 checks/gds_same.py A.gds B.gds

Prints how many bytes differ and how many of them lie outside the date
fields of the library and structure headers (BGNLIB, BGNSTR), and exits 1
if the files differ in length, in their record layout, or outside those
fields.
"""
import sys, struct
def dates(path):
    out=set(); data=open(path,'rb').read(); i=0
    while i < len(data):
        n, t = struct.unpack('>HH', data[i:i+4])
        if n == 0: break
        if t in (0x0102, 0x0502):
            out.update(range(i+4, i+n))
        i += n
    return data, out
a, da = dates(sys.argv[1]); b, db = dates(sys.argv[2])
if len(a) != len(b) or da != db:
    print("the files differ in length or in their records"); sys.exit(1)
diff = [k for k,(x,y) in enumerate(zip(a,b)) if x != y]
outside = [k for k in diff if k not in da]
print(len(diff), "bytes differ,", len(outside), "outside the date fields of BGNLIB and BGNSTR")
sys.exit(1 if outside else 0)
