# Draws global-route overflow from a congestion report (global_route -congestion_report_file) as a
# PNG with one pixel per 6.9 um routing cell: red horizontal, green vertical overflow, blue where
# the capacity is zero (macros, the notch). Usage: python3 scripts/plot_congestion.py REPORT PNG
import re,sys,zlib,struct
rpt,png=sys.argv[1],sys.argv[2]
if len(re.findall('violation type',open(rpt).read()))==0: sys.exit('plot_congestion: no overflow entries in '+rpt)
W,H,s=3400,2130,6.9  # die box in um, routing cell
w,h=int(W/s)+1,int(H/s)+1
img=[[[0,0,0] for _ in range(w)] for _ in range(h)]
txt=open(rpt).read()
for t,cap,use,o,x0,y0,x1,y1 in re.findall(r"violation type: (\w+) congestion\n\tsrcs: [^\n]*\n\tcomment: capacity:(\d+) usage:(\d+) overflow:(\d+)\n\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)",txt):
    px=int(float(x0)/s); py=h-1-int(float(y0)/s)
    if 0<=px<w and 0<=py<h:
        c=img[py][px]; v=min(255,60+40*int(o))
        if t=='Horizontal': c[0]=max(c[0],v)
        else: c[1]=max(c[1],v)
        if cap=='0': c[2]=255
raw=b''.join(b'\x00'+bytes([v for p in row for v in p]) for row in img)
def chunk(t,d): return struct.pack('>I',len(d))+t+d+struct.pack('>I',zlib.crc32(t+d)&0xffffffff)
open(png,'wb').write(b'\x89PNG\r\n\x1a\n'+chunk(b'IHDR',struct.pack('>IIBBBBB',w,h,8,2,0,0,0))+chunk(b'IDAT',zlib.compress(raw,9))+chunk(b'IEND',b''))
