#!/usr/bin/env python3
"""Outcome of the RVT trials of runs/020_hold_vt.tcl, one line a hold path.

Used for run 020: python3 runs/020_hold_vt.py routed_hold_vt.tsv
"""
import collections, sys

path = sys.argv[1]
lines = open(path).read().splitlines()
names = lines[0].split('\t') if lines else []
if names[:3] != ['endpoint', 'mode', 'report_slack'] or len(lines) < 2:
    sys.exit(f'{path}: no trials')
paths = collections.OrderedDict()
for line in lines[1:]:
    fields = line.split('\t')
    if len(fields) != len(names):
        sys.exit(f'{path}: unparsed line {line}')
    row = dict(zip(names, fields))
    paths.setdefault(row['endpoint'], []).append(row)


def number(text):
    return float(text) if text not in ('-', '') else None


outcomes = collections.Counter()
print(f'{"hold":>6} {"setup":>7}  {"flop":>13}  {"cells":>13}  {"both":>13}  {"result":18} endpoint')
print(f'{"":>6} {"":>7}  {"hold / setup":>13}  {"hold / setup":>13}  {"hold / setup":>13}')
for endpoint, trials in paths.items():
    hold = number(trials[0]['hold'])
    setups = [number(row['setup']) for row in trials if number(row['setup']) is not None]
    columns = []
    for trial in ('flop', 'cells', 'both'):
        row = next((row for row in trials if row['trial'] == trial), None)
        if row is None or row['cells'] == '0':
            columns.append(f'{"-":>13}')
        else:
            columns.append(f'{row["hold_after"]:>6} / {row["setup_after"]:>6}')
    closing = [row for row in trials if row['closes'] == 'yes']
    if closing:
        best = max(closing, key=lambda row: number(row['setup_after']) if number(row['setup_after']) is not None else 1e9)
        result = f'closed by {best["trial"]}'
    elif any(number(row['hold_after']) is not None and number(row['hold_after']) >= 0 for row in trials):
        result = 'setup would fail'
    else:
        result = 'still short'
    outcomes[result] += 1
    setup = min(setups) if setups else None
    print(f'{hold:6.1f} {setup if setup is not None else float("nan"):7.1f}  {"  ".join(columns)}  {result:18} {endpoint}')
print('# ' + ', '.join(f'{name}: {count}' for name, count in outcomes.most_common()))
