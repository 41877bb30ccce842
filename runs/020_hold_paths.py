#!/usr/bin/env python3
"""Worst extracted hold paths over the three modes, with clock arrivals and data cells.

Used for run 020: python3 runs/020_hold_paths.py DUMP_DIR [COUNT]
reads routed_MODE_hold_paths.txt of runs/020_timing_dump.tcl, prints the
COUNT worst endpoints (each at its worst mode) and writes hold_candidates.txt,
one path a line, for runs/020_hold_vt.tcl.
"""
import os, re, sys

folder = sys.argv[1]
count = int(sys.argv[2]) if len(sys.argv) > 2 else 50
modes = ('func', 'shift', 'capture')
point = re.compile(r'^\s*(?:\d+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)$')
port = re.compile(r'^\s*(?:\d+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+) \((in|out)\)$')
other = re.compile(r'^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(?:[v^]\s+)?(clock .+|input external delay)$')


def instance(pin):
    return pin.rsplit('/', 1)[0]


def parse(text, mode, source):
    end = re.search(r'^Endpoint: (\S+)', text, re.M)
    slack = re.search(r'^\s*(-?[\d.]+)\s+slack \(', text, re.M)
    clocks = re.findall(r'^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock network delay', text, re.M)
    body = text.split('data arrival time', 1)[0].rsplit('\n', 1)[0].split('-' * 20, 1)
    if not end or not slack or len(body) != 2:
        sys.exit(f'{source}: unparsed path')
    points = []
    for line in body[1].splitlines():
        if not line.strip() or set(line.strip()) == {'-'} or other.match(line):
            continue
        match = point.match(line) or port.match(line)
        if not match:
            sys.exit(f'{source}: unparsed line in path to {end[1]}: {line}')
        points.append((float(match[1]), match[3], match[4]))
    if len(points) < 2:
        sys.exit(f'{source}: no data path to {end[1]}')
    cells = []
    for before, now in zip(points, points[1:]):
        if now[2] not in ('in', 'out') and before[2] not in ('in', 'out') and instance(now[1]) == instance(before[1]):
            cells.append((instance(now[1]), now[2], now[0]))
    launch = points[0]
    from_port = launch[2] in ('in', 'out')
    return {
        'mode': mode, 'slack': float(slack[1]), 'end': points[-1][1], 'end_cell': points[-1][2],
        'start': launch[1], 'start_cell': 'port' if from_port else launch[2],
        'launch_clock': float(clocks[0][0]) if clocks and not from_port else None,
        'capture_clock': float(clocks[-1][0]) if len(clocks) >= (1 if from_port else 2) else None,
        'cells': cells,
    }


paths = {}
read = 0
for mode in modes:
    path = os.path.join(folder, f'routed_{mode}_hold_paths.txt')
    if not os.path.exists(path) or os.path.getsize(path) == 0:
        sys.exit(f'{path}: missing or empty')
    chunks = ['Startpoint: ' + chunk for chunk in open(path).read().split('Startpoint: ')[1:]]
    if not chunks:
        sys.exit(f'{path}: no paths')
    for chunk in chunks:
        row = parse(chunk, mode, path)
        read += 1
        key = row['end']
        row['modes'] = paths[key]['modes'] + [mode] if key in paths else [mode]
        if key not in paths or row['slack'] < paths[key]['slack']:
            paths[key] = row
        else:
            paths[key]['modes'] = row['modes']

rows = sorted(paths.values(), key=lambda row: row['slack'])[:count]
if len(rows) < count:
    sys.exit(f'only {len(rows)} hold endpoints read')


def clock(value):
    return f'{value:7.1f}' if value is not None else '      -'


print(f'# {count} worst hold endpoints at FF with the extracted SPEF over func, shift and capture ({read} paths read)')
print('# launch and capture are the clock arrivals at the two registers in ps, "-" for a port;')
print('# modes lists every mode whose 80 worst paths hold the endpoint, the first being the worst')
print(f'{"slack":>7} {"launch":>7} {"capture":>7} {"mode":8} {"start -> end":80} data cells (delay ps)')
for row in rows:
    cells = ', '.join(f'{name} {cell} {delay:.1f}' for name, cell, delay in row['cells'])
    modes_seen = '/'.join([row['mode']] + [mode for mode in row['modes'] if mode != row['mode']])
    print(f'{row["slack"]:7.1f} {clock(row["launch_clock"])} {clock(row["capture_clock"])} {modes_seen:8}'
          f' {row["start"] + " -> " + row["end"]:80} {cells}')

with open(os.path.join(folder, 'hold_candidates.txt'), 'w') as file:
    for row in rows:
        cells = ' '.join(f'{name}={cell}' for name, cell, _ in row['cells'])
        file.write(f'{row["mode"]}\t{row["slack"]:.2f}\t{row["end"]}\t{row["start"]}\t{cells}\n')
