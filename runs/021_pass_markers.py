#!/usr/bin/env python3
"""Counts one route pass's markers (5_route_drc.rpt-N.rpt) by rule, layer, source and cell.

python3 runs/021_pass_markers.py REPORT [INSTANCES]

INSTANCES is the instance list of runs/021_instances.tcl (name, master,
box in um, one instance a line). With it, each marker is charged to the
masters of the instances whose box holds its centre, and to the masters
of the instances that it names.
"""
import bisect
import collections
import re
import sys

BOX = re.compile(r'bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)$')
ROW_UM = 0.27


def net_class(name):
    if name in ('VDD', 'VSS'):
        return 'supply'
    if name.startswith(('icg_split_net', 'clknet', 'clk', 'net_clk')) or '_gclk' in name:
        return 'clock'
    return 'signal'


def read_markers(path):
    markers = []
    kind = None
    sources = []
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith('DRC - iter') or line.startswith('#'):
            continue
        if line.startswith('violation type:'):
            kind = line.split(':', 1)[1].strip()
            sources = []
        elif line.startswith('srcs:'):
            sources = line.split(':', 1)[1].split()
        elif line.startswith('comment:'):
            continue
        elif line.startswith('bbox'):
            match = BOX.search(line)
            if not match or kind is None:
                sys.exit(f'{path}:{number}: unparsed line: {line}')
            box = tuple(float(match[i]) for i in range(1, 5))
            markers.append((kind, match[5], sources, box))
            kind = None
        else:
            sys.exit(f'{path}:{number}: unparsed line: {line}')
    if not markers:
        sys.exit(f'{path}: no markers read')
    return markers


def read_instances(path):
    rows = collections.defaultdict(list)
    masters = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) != 6:
            sys.exit(f'{path}:{number}: unparsed line: {line.strip()}')
        name, master = fields[0], fields[1]
        x0, y0, x1, y1 = (float(value) for value in fields[2:])
        masters[name] = master
        for row in range(int(y0 // ROW_UM), int(y1 // ROW_UM) + 1):
            rows[row].append((x0, x1, y0, y1, master))
    if not masters:
        sys.exit(f'{path}: no instances read')
    for row in rows.values():
        row.sort()
    return masters, rows


def masters_at(rows, x, y):
    row = rows.get(int(y // ROW_UM), [])
    found = set()
    end = bisect.bisect_right(row, (x, float('inf')))
    for x0, x1, y0, y1, master in row[max(0, end - 64):end]:
        if x0 <= x <= x1 and y0 <= y <= y1:
            found.add(master)
    return found


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    markers = read_markers(sys.argv[1])
    masters, rows = (read_instances(sys.argv[2]) if len(sys.argv) == 3 else ({}, {}))

    rules = collections.Counter()
    layers = collections.Counter()
    rule_layers = collections.Counter()
    source_kinds = collections.Counter()
    nets = collections.Counter()
    cells = collections.Counter()
    named_cells = collections.Counter()
    for kind, layer, sources, box in markers:
        rules[kind] += 1
        layers[layer] += 1
        rule_layers[(kind, layer)] += 1
        classes = set()
        for source in sources:
            prefix, _, name = source.partition(':')
            if prefix == 'net':
                classes.add(net_class(name))
                nets[name] += 1
            elif prefix in ('inst', 'iterm'):
                classes.add('pin' if prefix == 'iterm' else 'cell')
                instance = name.split('/')[0]
                if masters:
                    if instance not in masters:
                        sys.exit(f'instance {instance} of a marker is not in the instance list')
                    named_cells[masters[instance]] += 1
            else:
                classes.add(prefix or 'none')
        source_kinds[' + '.join(sorted(classes)) or 'none'] += 1
        if rows:
            x = (box[0] + box[2]) / 2
            y = (box[1] + box[3]) / 2
            for master in masters_at(rows, x, y) or {'(no cell)'}:
                cells[master] += 1

    print(f'markers {len(markers)}')
    print('by rule:')
    for kind, count in rules.most_common():
        print(f'  {count:7d}  {kind}')
    print('by layer:')
    for layer, count in layers.most_common():
        print(f'  {count:7d}  {layer}')
    print('by rule and layer (first 12):')
    for (kind, layer), count in rule_layers.most_common(12):
        print(f'  {count:7d}  {kind} on {layer}')
    print('by source classes:')
    for kind, count in source_kinds.most_common():
        print(f'  {count:7d}  {kind}')
    print('nets in most markers (first 10):')
    for name, count in nets.most_common(10):
        print(f'  {count:7d}  {name}')
    if rows:
        print('masters under the marker centre (first 15):')
        for master, count in cells.most_common(15):
            print(f'  {count:7d}  {master}')
    if named_cells:
        print('masters named by the markers (first 15):')
        for master, count in named_cells.most_common(15):
            print(f'  {count:7d}  {master}')


main()
