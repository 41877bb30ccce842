#!/usr/bin/env python3
import re
import sys
from pathlib import Path

# Mis-stitch in a copy of the netlist: the SI pins of the 600th flop of
# chain 4 and the 900th flop of chain 9 trade nets, so chain 4 grows to
# 2163 flops and chain 9 shrinks to 1563.
PICKS = [(4, 600), (9, 900)]

out = Path(sys.argv[1])
order = {}
for line in (out / "chain_order.txt").read_text().splitlines():
    chain, name = line.split(" ", 1)
    order.setdefault(int(chain), []).append(name)

netlist = out / "netlist.v"
text = netlist.read_text()
spans = []
for chain, position in PICKS:
    name = order[chain][position - 1].replace("\\", "")
    written = name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "
    header = re.search(r"^ SDF\w+ " + re.escape(written) + r"\s*\(", text, re.M)
    if not header:
        sys.exit(f"make_bad: {name} is not in {netlist}")
    pin = re.compile(r"\.SI\((\\\S+ |[^()\s]+)\)").search(text, header.end())
    if not pin or ";" in text[header.end():pin.start()]:
        sys.exit(f"make_bad: {name} has no SI connection")
    spans.append((pin.start(1), pin.end(1), name))

(first_start, first_end, first), (second_start, second_end, second) = sorted(spans)
first_net = text[first_start:first_end]
second_net = text[second_start:second_end]
text = text[:first_start] + second_net + text[first_end:second_start] + first_net + text[second_end:]
netlist.write_text(text)
print(f"make_bad: SI of {first} and {second} swapped ({first_net.strip()} and {second_net.strip()})")
