import argparse
import re
import sys
from collections import Counter

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
parser.add_argument("--cell", default="onaway_ldpc")
args = parser.parse_args()

# Every standard cell of ASAP7 draws its outline on the boundary layer.
BOUNDARY = (100, 0)


def fail(message):
    print(f"FAIL cells: {message}")
    sys.exit(1)


# NETLIST
try:
    text = open(args.netlist).read()
except OSError as error:
    fail(f"{args.netlist} does not read ({error})")
module = re.search(r"^module\s+%s\b.*?^endmodule" % args.cell, text, re.M | re.S)
if not module:
    fail(f"no module {args.cell} in {args.netlist}")
used = Counter(re.findall(r"^\s*(\w+)\s+\\?[^\s(]+\s*\(", module.group(0), re.M))
for keyword in ("module", "input", "output", "inout", "wire", "assign"):
    used.pop(keyword, None)
if not used:
    fail(f"no cell instances in {args.netlist}")

# GDS
options = db.LoadLayoutOptions()
layer_map = db.LayerMap()
layer_map.map(db.LayerInfo(*BOUNDARY), 0)
options.layer_map = layer_map
options.create_other_layers = False
layout = db.Layout()
try:
    layout.read(args.gds, options)
except RuntimeError as error:
    fail(f"{args.gds} does not read ({error})")
if layout.cell(args.cell) is None:
    fail(f"no cell {args.cell} in {args.gds}")
boundary = layout.find_layer(*BOUNDARY)

# COMPARE
allowed = re.compile(args.allow_empty) if args.allow_empty else None
problems = []
for name, count in sorted(used.items()):
    cell = layout.cell(name)
    if cell is None:
        problems.append(f"{name} ({count} cells in the netlist) is not in the GDS")
    elif (boundary is None or cell.shapes(boundary).is_empty()) and not (allowed and allowed.fullmatch(name)):
        problems.append(f"{name} ({count} cells in the netlist) has no layout in the GDS")
for problem in problems:
    print(f"FAIL cells: {problem}")
if problems:
    sys.exit(1)
flavours = Counter()
for name, count in used.items():
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", name)
    flavours[match.group(1) if match else "other"] += count
summary = ", ".join(f"{flavour} {flavours[flavour]}" for flavour in ("L", "SL", "R", "other"))
print(f"PASS cells: the {len(used)} cell kinds of {args.netlist} have their layout in {args.gds} ({summary} cells)")
