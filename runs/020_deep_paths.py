#!/usr/bin/env python3
"""Splits the worst setup paths of a report_checks text into cell and wire delay.

Used for run 020: python3 runs/020_deep_paths.py REPORT [COUNT [SOURCE]] > deep_paths.txt
"""
import re, sys

path = sys.argv[1]
count = int(sys.argv[2]) if len(sys.argv) > 2 else 100
source = sys.argv[3] if len(sys.argv) > 3 else path
# A path is long in wire when its nets and repeaters (buffers, inverters,
# delay cells) take at least this share of the launch-to-capture delay.
wire_share = 0.5

point = re.compile(r'^\s*(?:\d+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)$')
repeater = re.compile(r'^(BUF|INV|HB\d|CKINV|CKBUF)')


def unit(name):
    name = name.replace('\\', '')
    return name.rsplit('.', 1)[0] if '.' in name else '(top)'


def instance(pin):
    return pin.rsplit('/', 1)[0] if '/' in pin else pin


def parse(text):
    head = {}
    for key in ('Startpoint', 'Endpoint', 'Path Group'):
        match = re.search(rf'^{key}: (.+)$', text, re.M)
        if not match:
            sys.exit(f'{path}: path without {key}')
        head[key] = match[1].strip()
    slack = re.search(r'^\s*(-?[\d.]+)\s+slack \(', text, re.M)
    body = text.split('data arrival time', 1)[0].rsplit('\n', 1)[0].split('-' * 20, 1)
    if not slack or len(body) != 2:
        sys.exit(f'{path}: unparsed path to {head["Endpoint"]}')
    clocks = re.findall(r'^\s*(-?[\d.]+)\s+-?[\d.]+\s+clock network delay', text, re.M)

    points = []
    start_time = None
    for line in body[1].splitlines():
        line = line.rstrip()
        if not line.strip() or set(line.strip()) == {'-'}:
            continue
        match = point.match(line)
        if match:
            points.append((float(match[1]), float(match[2]), match[3], match[4]))
            continue
        port = re.match(r'^\s*(?:\d+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+) \((in|out)\)$', line)
        if port:
            points.append((float(port[1]), float(port[2]), port[3], 'port'))
            continue
        other = re.match(r'^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(?:[v^]\s+)?(clock .+|input external delay)$', line)
        if other:
            continue
        sys.exit(f'{path}: unparsed line in path to {head["Endpoint"]}: {line}')
    if len(points) < 2:
        sys.exit(f'{path}: no data path to {head["Endpoint"]}')

    # The first point is the launch pin, whose time is the launch clock (or
    # the input delay). Each later point is a cell arc when it shares the
    # previous point's instance and a net arc otherwise.
    start_time = points[0][1]
    cells = repeaters = 0
    cell_delay = wire_delay = repeater_delay = 0.0
    for before, now in zip(points, points[1:]):
        delay, _, pin, cell = now
        if cell != 'port' and instance(pin) == instance(before[2]) and before[3] != 'port':
            cells += 1
            cell_delay += delay
            if repeater.match(cell):
                repeaters += 1
                repeater_delay += delay
        else:
            wire_delay += delay
    arrival = points[-1][1]
    if abs(cell_delay + wire_delay - (arrival - start_time)) > 0.02 * len(points):
        sys.exit(f'{path}: delays of {head["Endpoint"]} do not add up to its arrival')
    total = arrival - start_time
    share = (wire_delay + repeater_delay) / total if total > 0 else 0.0
    return {
        'slack': float(slack[1]), 'group': head['Path Group'],
        'start': head['Startpoint'], 'end': head['Endpoint'],
        'end_pin': points[-1][2], 'end_cell': points[-1][3],
        'launch': float(clocks[0]) if len(clocks) > 0 else None,
        'capture': float(clocks[1]) if len(clocks) > 1 else None,
        'cells': cells, 'repeaters': repeaters, 'cell': cell_delay, 'wire': wire_delay,
        'repeater_delay': repeater_delay, 'total': total, 'share': share,
        'kind': 'wire' if share >= wire_share else 'logic',
    }


text = open(path).read()
chunks = ['Startpoint: ' + chunk for chunk in text.split('Startpoint: ')[1:]]
if not chunks:
    sys.exit(f'{path}: no paths')
paths = [parse(chunk) for chunk in chunks]
enables = [p for p in paths if p['end_cell'].startswith('ICG') and p['end_pin'].endswith('/ENA')]
rows = sorted((p for p in paths if p not in enables), key=lambda p: p['slack'])
worst = {}
for p in rows:
    worst.setdefault(p['end_pin'], p)
rows = sorted(worst.values(), key=lambda p: p['slack'])[:count]
if len(rows) < count:
    sys.exit(f'{path}: only {len(rows)} endpoints besides clock-gate enables')


def clock(value):
    return f'{value:7.1f}' if value is not None else '      -'


print(f'# {len(rows)} worst setup endpoints that are not clock-gate enables, from {len(paths)} paths read'
      f' ({len(enables)} enable paths dropped)')
print(f'# source: {source}')
print('# slack    path slack in ps (one path per endpoint)')
print('# launch   launch clock arrival at the start register in ps, "-" for an input port')
print('# capture  capture clock arrival at the end register in ps, without the period')
print('# cells    cells on the data path, the launch register or macro included')
print('# rep      of those, buffers, inverters and delay cells')
print('# cell_ps  sum of cell delays (clock to output included)')
print('# wire_ps  sum of net delays')
print(f'# class    "wire" (long in wire) when net delay plus repeater delay is at least {wire_share:.0%}')
print('#          of cell_ps + wire_ps, "logic" (deep in logic) otherwise')
print('# move     net plus repeater delay as a share of cell_ps + wire_ps')
print('# unit     hierarchical prefix of the end register, then of the start')
print(f'{"slack":>7} {"launch":>7} {"capture":>7} {"cells":>5} {"rep":>4} {"cell_ps":>7} {"wire_ps":>7} {"move":>5} {"class":5} '
      f'{"unit (end < start)":56} start -> end')
for p in rows:
    units = unit(p['end']) if unit(p['end']) == unit(p['start']) else f'{unit(p["end"])} < {unit(p["start"])}'
    print(f'{p["slack"]:7.1f} {clock(p["launch"])} {clock(p["capture"])} {p["cells"]:5d} {p["repeaters"]:4d} '
          f'{p["cell"]:7.1f} {p["wire"]:7.1f} {p["share"]:5.0%} {p["kind"]:5} {units:56} {p["start"]} -> {p["end_pin"]}')
def mean_skew(group):
    clocked = [p['launch'] - p['capture'] for p in group if p['launch'] is not None and p['capture'] is not None]
    return sum(clocked) / len(clocked) if clocked else 0.0


logic = [p for p in rows if p['kind'] == 'logic']
wire = [p for p in rows if p['kind'] == 'wire']
print(f'# deep in logic {len(logic)}, long in wire {len(wire)}')
for name, group in (('logic', logic), ('wire', wire)):
    if group:
        print(f'# {name}: mean cells {sum(p["cells"] for p in group) / len(group):.1f},'
              f' repeaters {sum(p["repeaters"] for p in group) / len(group):.1f},'
              f' cell {sum(p["cell"] for p in group) / len(group):.1f} ps,'
              f' wire {sum(p["wire"] for p in group) / len(group):.1f} ps,'
              f' worst slack {min(p["slack"] for p in group):.1f} ps,'
              f' launch clock after capture by {mean_skew(group):.1f} ps')
units = {}
for p in rows:
    units.setdefault(unit(p['end']), []).append(p)
print('# by end unit: endpoints, worst slack, deep in logic / long in wire')
for name, group in sorted(units.items(), key=lambda item: min(p['slack'] for p in item[1])):
    print(f'#   {name:56} {len(group):4d} {min(p["slack"] for p in group):7.1f}'
          f'  {sum(p["kind"] == "logic" for p in group)} / {sum(p["kind"] == "wire" for p in group)}')
