#!/usr/bin/env python3
import re
import sys
from pathlib import Path

good, bad = Path(sys.argv[1]), Path(sys.argv[2])
bad.mkdir(parents=True)
(bad / "work").mkdir()

# The GDS and the shift and capture SDC files are the good ones.
for name in ["onaway_ldpc.gds", "onaway_ldpc_shift.sdc", "onaway_ldpc_capture.sdc"]:
    (bad / name).symlink_to((good / name).resolve())


def stop(message):
    sys.exit(f"make_bad: {message}")


# LEF
lef = (good / "onaway_ldpc.lef").read_text()
size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", lef, re.M)
closed = 0
for layer in ("M1", "M2", "M3", "M4", "M5"):
    opened = re.compile(r"(LAYER %s ;\n)(\s*)RECT [^;]*;\n\s*RECT [^;]*;\n" % layer)
    lef, count = opened.subn(lambda match: f"{match.group(1)}{match.group(2)}RECT 0 0 {size.group(1)} {size.group(2)} ;\n", lef)
    closed += count
if closed != 5:
    stop(f"found {closed} of the five opened obstructions in the LEF")

pin = re.search(r"(  PIN harq_out_tlast\n.*?RECT\s+)(\S+) (\S+) (\S+) (\S+)( ;)", lef, re.S)
if not pin:
    stop("no harq_out_tlast shape in the LEF")
x1, y1, x2, y2 = (float(value) for value in pin.group(2, 3, 4, 5))
moved = f"{x1:g} {y1 + 0.6:.4g} {x2:g} {y2 + 0.6:.4g}"
lef = lef[:pin.start(2)] + moved + lef[pin.end(5):]
print(f"make_bad: keep-out closed on M1 to M5, harq_out_tlast moved to {moved}")

pins = re.findall(r"^  PIN (dec_tdata\[\d+\])\n.*?^  END \1\n", lef, re.M | re.S)
if len(pins) < 2:
    stop("fewer than two dec_tdata pins in the LEF")
layered = re.compile(r"(^  PIN %s\n.*?LAYER )(\S+)( ;)" % re.escape(pins[0]), re.M | re.S)
match = layered.search(lef)
other = "M5" if match.group(2) != "M5" else "M4"
lef = lef[:match.start(2)] + other + lef[match.end(2):]
print(f"make_bad: layer of {pins[0]}")
print(f"make_bad: {pins[0]} moved from {match.group(2)} to {other}")
widened = re.compile(r"(^  PIN %s\n.*?RECT\s+\S+ \S+ )(\S+)( \S+ ;)" % re.escape(pins[1]), re.M | re.S)
match = widened.search(lef)
lef = lef[:match.start(2)] + f"{float(match.group(2)) + 0.1:.4f}" + lef[match.end(2):]
print(f"make_bad: width of {pins[1]}")

grown = f"{float(size.group(1)) + 1:g}"
lef = lef[:size.start(1)] + grown + lef[size.end(1):]
print(f"make_bad: macro SIZE {size.group(1)} to {grown} in x")

lef, count = re.subn(r"\n    LAYER M7 ;\n(\s*RECT [^;]*;\n)+", "\n", lef)
if count != 1:
    stop(f"found {count} M7 obstructions in the LEF")
(bad / "onaway_ldpc.lef").write_text(lef)
print("make_bad: M7 obstruction removed")

# LIBERTY
model = (good / "onaway_ldpc_slow.lib").read_text()
arc = re.search(r'timing\(\) \{\s*related_pin : "(\w+)";\s*timing_type : setup_rising;\s*'
                r'rise_constraint\(scalar\) \{\s*values\("([-\d.]+)"\)', model)
if not arc:
    stop("no setup arc in the slow model")
pin = re.findall(r'pin\("([^"]+)"\)', model[:arc.start()])[-1]
shifted = f"{float(arc.group(2)) + 10:.5f}"
model = model[:arc.start(2)] + shifted + model[arc.end(2):]
(bad / "onaway_ldpc_slow.lib").write_text(model)
print(f"make_bad: slow model setup of {pin} rise to {arc.group(1)} rise")
print(f"make_bad: {arc.group(2)} to {shifted} ps")

model = (good / "onaway_ldpc_fast.lib").read_text()
(bad / "onaway_ldpc_fast.lib").write_text(model[:len(model) // 2])
print(f"make_bad: fast model cut to {len(model) // 2} of {len(model)} characters")

# SDC
sdc = (good / "onaway_ldpc_func.sdc").read_text()
reference = re.search(r"-reference_pin \[get_pins \{([^}]+)\}\]", sdc)
if not reference:
    stop("no reference pin in the func SDC")
(bad / "onaway_ldpc_func.sdc").write_text(sdc + f"set_clock_uncertainty -hold 15.0000 [get_pins {{{reference.group(1)}}}]\n")
print(f"make_bad: hold uncertainty on {reference.group(1)} in the func SDC")

for corner in ("slow", "fast"):
    name = f"onaway_ldpc_func_model_{corner}.sdc"
    text = (good / "work" / name).read_text()
    if corner == "slow":
        text += "set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} [get_ports {clk}]\n"
    (bad / "work" / name).write_text(text)
print("make_bad: set_driving_cell on clk in the slow model's SDC")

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
    stop(f"the SPEF has {count} nets")

# NETLIST
# A logic gate away from the clock tree, so that the clock latency and
# with it every arc stay as they were.
netlist = (good / "onaway_ldpc.v").read_text()
used = set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", netlist, re.M))
for match in re.finditer(r"^(\s*)((?:N?AND|N?OR|XN?OR)\w*)_ASAP7_75t_L(\s+)(\S+)", netlist, re.M):
    twin = f"{match.group(2)}_ASAP7_75t_R"
    if twin not in used and "clk" not in match.group(4):
        break
else:
    stop("no logic gate whose RVT twin is unused")
netlist = netlist[:match.start(2)] + twin + netlist[match.start(3):]
(bad / "onaway_ldpc.v").write_text(netlist)
print(f"make_bad: netlist cell swapped to {twin}")
