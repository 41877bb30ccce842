#!/usr/bin/env python3
import re
import sys

# OPEN THE KEEP-OUT
# write_abstract_lef closes every occupied layer over the whole die. The top
# places its sensor in the north-east keep-out, where the block has no cells
# and no wires below M6, so those layers are opened there. M6 and above stay
# closed, since the block's straps cross the keep-out.
lef, keepout = sys.argv[1], float(sys.argv[2])
text = open(lef).read()
size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
if not size:
    sys.exit(f"lef_keepout: no SIZE in {lef}")
width, height = float(size.group(1)), float(size.group(2))
whole = re.compile(r"(LAYER\s+(\S+)\s*;\s*\n)(\s*)RECT\s+0\s+0\s+%s\s+%s\s*;" % (size.group(1), size.group(2)))
opened = []


def cut(match):
    layer = match.group(2)
    if re.fullmatch(r"M[6-9]", layer):
        return match.group(0)
    opened.append(layer)
    indent = match.group(3)
    x1, y1 = width - keepout, height - keepout
    return (f"{match.group(1)}{indent}RECT 0 0 {width:g} {y1:g} ;\n"
            f"{indent}RECT 0 {y1:g} {x1:g} {height:g} ;")


text = whole.sub(cut, text)
if "M1" not in opened:
    sys.exit(f"lef_keepout: no die-wide M1 obstruction in {lef}")
open(lef, "w").write(text)
print(f"lef_keepout: {keepout:g} um keep-out opened on {' '.join(opened)}")
