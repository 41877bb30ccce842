#!/usr/bin/env python3
"""Slack of extraction against global-route parasitics per endpoint class.

Used for run 020: python3 runs/020_correlation.py DUMP_DIR [COUNT [REFERENCE [OTHER [MODES]]]]
reads the files of runs/020_timing_dump.tcl for every mode, ranks the
endpoints by the REFERENCE stage's slack (routed by default) and prints
OTHER (grt by default) against it.
"""
import os, statistics, sys

folder = sys.argv[1]
count = int(sys.argv[2]) if len(sys.argv) > 2 else 500
reference = sys.argv[3] if len(sys.argv) > 3 else 'routed'
other = sys.argv[4] if len(sys.argv) > 4 else 'grt'
modes = tuple(sys.argv[5].split(',')) if len(sys.argv) > 5 else ('func', 'shift', 'capture')
checks = (('max', 'setup, SS'), ('min', 'hold, FF'))
classes = ('enable', 'scan', 'sram', 'port', 'same leaf', 'across leaves')


def read(name):
    path = os.path.join(folder, name)
    if not os.path.exists(path) or os.path.getsize(path) == 0:
        sys.exit(f'{path}: missing or empty')
    return open(path).read().splitlines()


def read_all(stage, mode, check):
    ends = {}
    for line in read(f'{stage}_{mode}_{check}_all.tsv'):
        fields = line.split('\t')
        if len(fields) != 4:
            sys.exit(f'{stage}_{mode}_{check}_all.tsv: unparsed line {line}')
        slack, skew = float(fields[1]), float(fields[3])
        if fields[0] not in ends or slack < ends[fields[0]][0]:
            ends[fields[0]] = (slack, skew)
    return ends


def read_worst(stage, mode, check):
    lines = read(f'{stage}_{mode}_{check}_worst.tsv')
    names = lines[0].split('\t')
    rows = {}
    for line in lines[1:]:
        fields = line.split('\t')
        if len(fields) != len(names):
            sys.exit(f'{stage}_{mode}_{check}_worst.tsv: unparsed line {line}')
        row = dict(zip(names, fields))
        row['slack'] = float(row['slack'])
        row['skew'] = float(row['skew'])
        if row['end'] not in rows or row['slack'] < rows[row['end']]['slack']:
            rows[row['end']] = row
    return sorted(rows.values(), key=lambda row: row['slack'])


ports = set(read(f'{reference}_func_port_registers.txt'))
if not ports:
    sys.exit('no port registers')


def register_clock(pin):
    return pin.rsplit('/', 1)[0] + '/CLK'


def classify(row):
    if row['end_cell'].startswith('ICG') and row['end_pin'] == 'ENA':
        return 'enable'
    if row['end_pin'] == 'SI':
        return 'scan'
    if row['end_cell'].startswith('fakeram') or row['start_cell'].startswith('fakeram'):
        return 'sram'
    if row['end_cell'] == 'port' or row['start_cell'] == 'port' \
            or register_clock(row['end']) in ports or row['start'] in ports:
        return 'port'
    if row['capture_net'] == '-' or row['launch_net'] == '-':
        sys.exit(f'{row["end"]}: register path without clock nets')
    return 'same leaf' if row['capture_net'] == row['launch_net'] else 'across leaves'


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


print(f'# slack difference {reference} minus {other} in ps, over the {count} worst endpoints by {reference} slack')
print('# worst is the most negative difference (the extraction reads worse), p5 and p95 the 5th and 95th percentiles,')
print('# clock the mean part of the difference that comes from the clock skew of the worst path to each endpoint,')
print(f'# and the last two columns the worst slack of the class in {reference} and in {other}')
print(f'{"check":10} {"mode":8} {"class":14} {"count":>5} {"mean":>7} {"worst":>7} {"p5":>7} {"p95":>7} {"max":>7}'
      f' {"clock":>7} {reference + " worst":>12} {other + " worst":>12}')
summary = {}
for check, label in checks:
    for mode in modes:
        other_slacks = read_all(other, mode, check)
        reference_rows = read_worst(reference, mode, check)[:count]
        if len(reference_rows) < count:
            sys.exit(f'{reference} {mode} {check}: only {len(reference_rows)} endpoints in the dump')
        other_rows = read_worst(other, mode, check)[:count]
        differences = {name: [] for name in classes}
        clocks = {name: [] for name in classes}
        slacks = {name: ([], []) for name in classes}
        missing = []
        # The clock skew of a hold path adds to its slack and that of a
        # setup path takes away from it.
        sign = 1 if check == 'min' else -1
        for row in reference_rows:
            if row['end'] not in other_slacks:
                missing.append(row['end'])
                continue
            name = classify(row)
            other_slack, other_skew = other_slacks[row['end']]
            differences[name].append(row['slack'] - other_slack)
            clocks[name].append(sign * (row['skew'] - other_skew))
            slacks[name][0].append(row['slack'])
            slacks[name][1].append(other_slack)
        for name in classes:
            values = differences[name]
            if not values:
                print(f'{label:10} {mode:8} {name:14} {0:5d}')
                continue
            summary[(check, mode, name)] = values
            print(f'{label:10} {mode:8} {name:14} {len(values):5d} {statistics.mean(values):7.1f} {min(values):7.1f}'
                  f' {percentile(values, 0.05):7.1f} {percentile(values, 0.95):7.1f} {max(values):7.1f}'
                  f' {statistics.mean(clocks[name]):7.1f} {min(slacks[name][0]):12.1f} {min(slacks[name][1]):12.1f}')
        shared = len({row['end'] for row in reference_rows} & {row['end'] for row in other_rows})
        print(f'# {label} {mode}: {shared} of the {count} worst endpoints are the same in both,'
              f' {len(missing)} not timed in {other}{": " + " ".join(missing[:5]) if missing else ""}')

print('# all modes together')
for check, label in checks:
    for name in classes:
        values = [value for mode in modes for value in summary.get((check, mode, name), [])]
        if values:
            print(f'{label:10} {"all":8} {name:14} {len(values):5d} {statistics.mean(values):7.1f} {min(values):7.1f}'
                  f' {percentile(values, 0.05):7.1f} {percentile(values, 0.95):7.1f} {max(values):7.1f}')
