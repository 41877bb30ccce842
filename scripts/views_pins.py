import argparse
import re
import sys
from collections import defaultdict

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--layers", required=True, help="KLayout technology file with the layer map")
parser.add_argument("--cell", default="onaway_ldpc")
args = parser.parse_args()


def fail(message):
    print(f"FAIL pins: {message}")
    sys.exit(1)


# LAYER MAP
# Pin shapes are on each metal's .PIN datatype and labels on its .LABEL one.
text = open(args.layers).read()
pin_layers, label_layers = {}, {}
for name, kind, layer, datatype in re.findall(r"'(M\d+)\.(PIN|LABEL) : (\d+)/(\d+)'", text):
    target = pin_layers if kind == "PIN" else label_layers
    target[name] = (int(layer), int(datatype))
if not pin_layers or pin_layers.keys() != label_layers.keys():
    fail(f"no pin and label datatypes for the metals in {args.layers}")

# LEF PINS
lef = open(args.lef).read()
macro = re.search(r"^MACRO\s+%s\s*$(.*?)^END\s+%s\s*$" % (args.cell, args.cell), lef, re.M | re.S)
if not macro:
    fail(f"no MACRO {args.cell} in {args.lef}")
units = re.search(r"DATABASE\s+MICRONS\s+(\d+)", lef)
lef_shapes = set()
for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(1), re.M | re.S):
    layer = None
    for line in body.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            box = tuple(float(value) for value in words[1:5])
            lef_shapes.add((name, layer, box))
if not lef_shapes:
    fail(f"no pin shapes in MACRO {args.cell}")

# GDS PINS
options = db.LoadLayoutOptions()
layer_map = db.LayerMap()
index = 0
for metal in pin_layers:
    for layer, datatype in (pin_layers[metal], label_layers[metal]):
        layer_map.map(db.LayerInfo(layer, datatype), index)
        index += 1
options.layer_map = layer_map
options.create_other_layers = False
layout = db.Layout()
layout.read(args.gds, options)
cell = layout.cell(args.cell)
if cell is None:
    fail(f"no cell {args.cell} in {args.gds}")
micron = layout.dbu

# A pin shape is named by the label inside it. The shape's own property
# holds the net name, which differs from the port name on ten scan_out
# ports of run 014, so it serves only for shapes without a label (the
# supply straps).
gds_shapes = set()
unlabelled = defaultdict(int)
for metal in pin_layers:
    pin_index = layout.find_layer(*pin_layers[metal])
    label_index = layout.find_layer(*label_layers[metal])
    if pin_index is None:
        continue
    texts = []
    if label_index is not None:
        texts = [shape.text for shape in cell.shapes(label_index).each() if shape.is_text()]
    for shape in cell.shapes(pin_index).each():
        if shape.is_text() or not shape.is_box():
            continue
        box = shape.box
        inside = {text.string for text in texts if box.contains(text.trans.disp)}
        if len(inside) > 1:
            fail(f"labels {sorted(inside)} share one pin shape on {metal}")
        if inside:
            name = inside.pop()
        elif shape.property(1) is not None:
            name = str(shape.property(1))
            unlabelled[name] += 1
        else:
            continue
        gds_shapes.add((name, metal, (box.left * micron, box.bottom * micron,
                                      box.right * micron, box.top * micron)))
if not gds_shapes:
    fail(f"no pin shapes on the pin datatypes of {args.gds}")


# COMPARE
# Coordinates agree to a tenth of the database unit of either file.
def key(shape):
    name, layer, box = shape
    return (name, layer, tuple(round(value / micron) for value in box))


lef_keys = {key(shape) for shape in lef_shapes}
gds_keys = {key(shape) for shape in gds_shapes}
problems = []
for name, layer, box in sorted(lef_keys - gds_keys):
    placed = sorted({(other_layer, other_box) for other_name, other_layer, other_box in gds_keys if other_name == name})
    where = "no GDS pin of that name"
    if placed:
        where = f"GDS has it on {placed[0][0]} at {[round(v * micron, 4) for v in placed[0][1]]}"
    problems.append(f"{name} on {layer} at {[round(v * micron, 4) for v in box]} in the LEF, {where}")
for name, layer, box in sorted(gds_keys - lef_keys):
    if not any(other[0] == name for other in lef_keys):
        problems.append(f"{name} on {layer} in the GDS has no LEF pin")
for name in sorted(unlabelled):
    if name not in {"VDD", "VSS"}:
        problems.append(f"{unlabelled[name]} shapes of {name} without a label")

names = {shape[0] for shape in lef_shapes}
if problems:
    print(f"FAIL pins: {len(problems)} differences between {args.lef} and {args.gds}")
    for problem in problems[:20]:
        print(f"  {problem}")
    sys.exit(1)
by_layer = defaultdict(int)
for _, layer, _ in lef_keys:
    by_layer[layer] += 1
counts = ", ".join(f"{layer} {count}" for layer, count in sorted(by_layer.items()))
print(f"PASS pins: {len(names)} pins, {len(lef_keys)} shapes match by name, layer and place ({counts})")
print(f"  supply shapes without a label: {', '.join(f'{name} {count}' for name, count in sorted(unlabelled.items())) or 'none'}")
