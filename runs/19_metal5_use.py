#!/usr/bin/env python3
"""Metal5 over the inner tiles of a routed top: wires crossing the middle of
u_tile_2 and u_tile_3 in 40 um bands, and how far each short that detailed
routing left lies from the tile's Metal5 supply pads.

Usage: runs/19_metal5_use.py BUILD  (the build folder of the run, as in run 19)
"""
import re
import sys
from collections import Counter

build = sys.argv[1]
print(f"Written by runs/19_metal5_use.py from {build}")
pitch = 0.42
band = 40.0
tile_width = 641.76

text = open(f"{build}/serrana_htf/eco.def").read()
start = text.index("\nNETS ")
nets = text[start:text.index("END NETS", start)].split(";\n")
origin = {name: (int(x) / 1000, int(y) / 1000, orient) for name, x, y, orient in
          re.findall(r"- (u_tile_\d) htf_tile \+ FIXED \( (\d+) (\d+) \) (\w+)", text)}

segment = re.compile(r"Metal5 (?:\S+ )?\( (\d+) (\d+) (?:\S+ )?\) \( (\S+) (\S+) (?:\S+ )?\)")
for name in ("u_tile_2", "u_tile_3"):
    middle = (origin[name][0] + tile_width / 2) * 1000
    plain, spaced = Counter(), Counter()
    for net in nets:
        double = "NONDEFAULTRULE tile_far" in net
        for x0, y0, x1, _ in segment.findall(net):
            x0, y0 = int(x0), int(y0)
            x1 = x0 if x1 == "*" else int(x1)
            if min(x0, x1) < middle < max(x0, x1):
                (spaced if double else plain)[int(y0 / 1000 // band)] += 1
    print(f"{name}, Metal5 wires crossing x = {middle / 1000:.1f} um")
    for key in sorted(set(plain) | set(spaced)):
        share = 100 * (plain[key] + 2 * spaced[key]) / (band / pitch)
        print(f"  y {key * band:5.0f} to {key * band + band:5.0f} um: {plain[key]:3d} default,"
              f" {spaced[key]:3d} double-spaced, about {share:.0f}% of the tracks")

# supply pads on Metal5 in the tile's abstract, placed as in the top
lef = open(f"{build}/htf_tile/htf_tile_top.lef").read()
pads = []
for block in lef.split("LAYER ")[1:]:
    if block.startswith("Metal5"):
        for box in re.findall(r"RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", block):
            x0, y0, x1, y1 = map(float, box)
            if y1 - y0 < 2:
                pads.append((x0, y0, x1, y1))
placed = []
for name, (x, y, orient) in origin.items():
    for x0, y0, x1, y1 in pads:
        if orient == "FN":
            placed.append((x + tile_width - x1, y + y0, x + tile_width - x0, y + y1))
        else:
            placed.append((x + x0, y + y0, x + x1, y + y1))

print(f"shorts left by detailed routing, against {len(pads)} supply pads a tile")
found = 0
for line in open(f"{build}/serrana_htf/route_drc.rpt"):
    box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\w+)", line)
    if not box:
        continue
    found += 1
    x0, y0, x1, y1 = map(float, box.groups()[:4])
    x, y = (x0 + x1) / 2, (y0 + y1) / 2
    gap = min(max(0, p[0] - x, x - p[2]) + max(0, p[1] - y, y - p[3]) for p in placed)
    print(f"  ({x:.2f}, {y:.2f}) on {box.group(5)}: {gap:.2f} um from the nearest pad")
if found == 0:
    report = open(f"{build}/serrana_htf/route_drc.rpt").read()
    if "violation" in report:
        sys.exit("markers in route_drc.rpt that this script does not read")
    print("  none: route_drc.rpt lists no marker")
