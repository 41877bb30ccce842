import argparse
import bisect
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--lib", required=True)
parser.add_argument("--flat", required=True, help="arcs written by scripts/views_arcs.tcl")
parser.add_argument("--corner", required=True)
parser.add_argument("--cell", default="onaway_ldpc")
args = parser.parse_args()

# Setup and hold are the flat timing itself and agree to the rounding of
# the tables. A clock-to-output table adds the top's load as a lumped
# capacitance at the driver, while flat timing sees it behind the extracted
# wire, which gave up to 2.3 ps at 5 fF on the stand-in design of
# tests/cases/views_small. 5 ps leaves room for longer output wires and is
# well below the 25 ps that a driving cell on the clock port adds to every
# arc, or the 12 to 18 ps of an SDC load counted twice.
TOLERANCE_PS = 5.0

check = f"arcs {args.corner}"


def fail(message):
    print(f"FAIL {check}: {message}")
    sys.exit(1)


# LIBERTY
# A group is (name, arguments, attributes, children).
def parse(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{};]|[^\s{};]+(?:\s*\([^)]*\))?|\S', text)
    root = ("root", "", {}, [])
    stack = [root]
    pending = None
    for token in tokens:
        if token == "{":
            match = re.match(r"(\w+)\s*\((.*)\)$", pending or "", re.S)
            if not match:
                fail(f"unparsed group '{pending}' in {args.lib}")
            group = (match.group(1), match.group(2).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
            pending = None
        elif token == "}":
            stack.pop()
            pending = None
        elif token == ";":
            if pending:
                match = re.match(r"(\w+)\s*:\s*(.*)$", pending, re.S)
                if match:
                    stack[-1][2][match.group(1)] = match.group(2).strip().strip('"')
                else:
                    match = re.match(r"(\w+)\s*\((.*)\)$", pending, re.S)
                    if match:
                        stack[-1][2][match.group(1)] = match.group(2)
            pending = None
        else:
            pending = token if pending is None else f"{pending} {token}"
    if len(stack) != 1:
        fail(f"unbalanced braces in {args.lib}")
    return root


def numbers(text):
    return [float(value) for value in re.findall(r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?", text)]


def lookup(table, load):
    index = numbers(table[2].get("index_1", ""))
    values = numbers(table[2].get("values", ""))
    if not index:
        return values[0]
    if len(index) != len(values):
        fail(f"table of {len(index)} loads and {len(values)} values in {args.lib}")
    # Linear between the two nearest loads, and beyond the ends along the
    # first or last step, as the timer reads the table.
    position = min(max(bisect.bisect_left(index, load), 1), len(index) - 1)
    x0, x1 = index[position - 1], index[position]
    y0, y1 = values[position - 1], values[position]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


try:
    library = parse(open(args.lib).read())
except OSError as error:
    fail(f"{args.lib} does not read ({error})")
units = library[3][0][2] if library[3] else {}
if units.get("time_unit") != "1ps":
    fail(f"time unit {units.get('time_unit')} in {args.lib}, not 1ps")
cells = [group for group in library[3][0][3] if group[0] == "cell" and group[1] == args.cell]
if not cells:
    fail(f"no cell {args.cell} in {args.lib}")


def pins(group):
    for child in group[3]:
        if child[0] == "pin":
            yield child
        elif child[0] == "bus":
            yield from pins(child)


KINDS = {"setup_rising": ("setup", "rise"), "setup_falling": ("setup", "fall"),
         "hold_rising": ("hold", "rise"), "hold_falling": ("hold", "fall"),
         "rising_edge": ("clock_to_output", "rise"), "falling_edge": ("clock_to_output", "fall")}
model = {}
others = 0
for pin in pins(cells[0]):
    load = float(pin[2].get("capacitance", "0"))
    for timing in (child for child in pin[3] if child[0] == "timing"):
        kind = KINDS.get(timing[2].get("timing_type", "combinational"))
        if kind is None:
            others += 1
            continue
        for table in timing[3]:
            rf = {"rise_constraint": "rise", "fall_constraint": "fall",
                  "cell_rise": "rise", "cell_fall": "fall"}.get(table[0])
            if rf:
                key = (kind[0], pin[1], timing[2].get("related_pin"), kind[1], rf)
                model[key] = (table, load)
if not model:
    fail(f"no setup, hold or clock-to-output arcs in {args.lib}")

# FLAT TIMING
flat = {}
loads = {}
try:
    for line in open(args.flat):
        words = line.split("\t")
        if len(words) != 7:
            fail(f"unparsed line in {args.flat}: {line.strip()}")
        flat[tuple(words[:5])] = float(words[5])
        loads[words[1]] = float(words[6])
except OSError as error:
    fail(f"{args.flat} does not read ({error})")
if not flat:
    fail(f"no flat timing in {args.flat}")

# COMPARE
# A clock-to-output table is read as the top's timer reads it, at the
# output pin's own capacitance plus the load that the SDC puts on the port.
model = {key: lookup(table, load + loads.get(key[1], 0.0)) for key, (table, load) in model.items()}
names = {"setup": "setup", "hold": "hold", "clock_to_output": "clock-to-output"}
failed = 0
worst = 0.0
for key in sorted(set(model) | set(flat)):
    kind, pin, clock, edge, rf = key
    arc = f"{names[kind]} {pin} {rf} to {clock} {edge}"
    if key not in flat:
        print(f"FAIL {check}: {arc} is {model[key]:.2f} ps in the model and has no flat path")
        failed += 1
    elif key not in model:
        print(f"FAIL {check}: {arc} is {flat[key]:.2f} ps in flat timing and has no arc in the model")
        failed += 1
    else:
        difference = model[key] - flat[key]
        worst = max(worst, abs(difference))
        if abs(difference) > TOLERANCE_PS:
            print(f"FAIL {check}: {arc} is {model[key]:.2f} ps in the model and {flat[key]:.2f} ps in flat timing ({difference:+.2f} ps)")
            failed += 1
counts = {kind: sum(1 for key in model if key[0] == kind) for kind in names}
if failed:
    print(f"FAIL {check}: {failed} of {len(set(model) | set(flat))} arcs differ by more than {TOLERANCE_PS:g} ps or exist on one side only")
    sys.exit(1)
print(f"PASS {check}: {counts['setup']} setup, {counts['hold']} hold and {counts['clock_to_output']} clock-to-output values of "
      f"{args.lib} within {TOLERANCE_PS:g} ps of flat timing (largest difference {worst:.3f} ps); "
      f"{others} other arcs not compared")
