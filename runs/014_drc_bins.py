#!/usr/bin/env python3
"""Counts the router's violations (5_route_drc.rpt) by type, layer and 20 um bin.

Used for run 014: python3 runs/014_drc_bins.py REPORT [BIN_UM]
"""
import collections, re, sys
path = sys.argv[1]
size = float(sys.argv[2]) if len(sys.argv) > 2 else 20.0
kinds = collections.Counter(); layers = collections.Counter(); bins = collections.Counter()
kind = None; n = 0
box = re.compile(r'bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)')
for line in open(path):
    line = line.strip()
    if line.startswith('violation type:'):
        kind = line.split(':', 1)[1].strip(); continue
    m = box.search(line)
    if 'bbox' in line and not m:
        sys.exit(f'unparsed line: {line}')
    if m:
        x = (float(m[1]) + float(m[3])) / 2; y = (float(m[2]) + float(m[4])) / 2
        kinds[kind] += 1; layers[m[5]] += 1; bins[(int(x // size), int(y // size))] += 1; n += 1
if n == 0:
    sys.exit(f'{path}: no violations read')
print('violations', n)
print('by type', kinds.most_common())
print('by layer', layers.most_common())
print(f'densest {size:g} um bins (x0, y0): count')
for (bx, by), c in bins.most_common(15):
    print(f'  ({bx*size:6.0f}, {by*size:6.0f}): {c}')
nx = max(b[0] for b in bins) + 1; ny = max(b[1] for b in bins) + 1
print('map, north up, count per bin / 100:')
for by in range(ny - 1, -1, -1):
    print(' '.join(f'{bins.get((bx, by), 0) // 100:2d}' for bx in range(nx)))
