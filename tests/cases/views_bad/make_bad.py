#!/usr/bin/env python3
import re
import sys
from pathlib import Path

# Four faults in a copy of the views: the LEF's M1 to M5 obstructions
# cover the keep-out again, harq_out_tlast moves 0.6 um north in the LEF
# alone, the fast model ends halfway through, and the SPEF loses the
# parasitics of its hundredth net. The GDS, netlist, slow model and SDC
# files are links to the good ones.
good, bad = Path(sys.argv[1]), Path(sys.argv[2])
bad.mkdir(parents=True)
for name in ["onaway_ldpc.gds", "onaway_ldpc.v", "onaway_ldpc_slow.lib"] + \
        [f"onaway_ldpc_{mode}.sdc" for mode in ("func", "shift", "capture")]:
    (bad / name).symlink_to((good / name).resolve())

# LEF
lef = (good / "onaway_ldpc.lef").read_text()
size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", lef, re.M)
closed = 0
for layer in ("M1", "M2", "M3", "M4", "M5"):
    opened = re.compile(r"(LAYER %s ;\n)(\s*)RECT [^;]*;\n\s*RECT [^;]*;\n" % layer)
    lef, count = opened.subn(lambda match: f"{match.group(1)}{match.group(2)}RECT 0 0 {size.group(1)} {size.group(2)} ;\n", lef)
    closed += count
if closed != 5:
    sys.exit(f"make_bad: found {closed} of the five opened obstructions in the LEF")

pin = re.search(r"(  PIN harq_out_tlast\n.*?RECT\s+)(\S+) (\S+) (\S+) (\S+)( ;)", lef, re.S)
if not pin:
    sys.exit("make_bad: no harq_out_tlast shape in the LEF")
x1, y1, x2, y2 = (float(value) for value in pin.group(2, 3, 4, 5))
moved = f"{x1:g} {y1 + 0.6:.4g} {x2:g} {y2 + 0.6:.4g}"
lef = lef[:pin.start(2)] + moved + lef[pin.end(5):]
(bad / "onaway_ldpc.lef").write_text(lef)
print(f"make_bad: keep-out closed on M1 to M5, harq_out_tlast moved to {moved}")

# LIBERTY
model = (good / "onaway_ldpc_fast.lib").read_text()
(bad / "onaway_ldpc_fast.lib").write_text(model[:len(model) // 2])
print(f"make_bad: fast model cut to {len(model) // 2} of {len(model)} characters")

# SPEF
count = 0
dropping = False
with open(good / "onaway_ldpc.spef") as source, open(bad / "onaway_ldpc.spef", "w") as target:
    for line in source:
        if line.startswith("*D_NET"):
            count += 1
            dropping = count == 100
            if dropping:
                print(f"make_bad: SPEF net {line.split()[1]} dropped")
        if not dropping:
            target.write(line)
        elif line.startswith("*END"):
            dropping = False
if count < 100:
    sys.exit(f"make_bad: the SPEF has {count} nets")
