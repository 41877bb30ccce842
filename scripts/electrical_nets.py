import json
import sys

from openroad import Design, Tech

# Run under openroad -python: DATABASE PINS OUT [lengths]
database, pins_file, out = sys.argv[1:4]
lengths = len(sys.argv) > 4 and sys.argv[4] == "lengths"

tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
if block is None:
    sys.exit(f"electrical_nets: {database} holds no block")
dbu = block.getDbUnitsPerMicron()


def plain(name):
    return name.replace("\\", "")


# Names in the timing report carry no escapes, names in the database do.
instances = {plain(inst.getName()): inst for inst in block.getInsts()}
ports = {plain(bterm.getName()): bterm for bterm in block.getBTerms()}

found = {}
for pin in open(pins_file).read().split():
    if "/" in pin:
        instance, _, terminal = pin.rpartition("/")
        inst = instances.get(instance)
        iterm = inst.findITerm(terminal) if inst else None
        net = iterm.getNet() if iterm else None
    else:
        bterm = ports.get(pin)
        net = bterm.getNet() if bterm else None
    if net is None:
        found[pin] = None
        continue

    driver = None
    loads = []
    for iterm in net.getITerms():
        name = f"{plain(iterm.getInst().getName())}/{iterm.getMTerm().getName()}"
        entry = [name, iterm.getInst().getMaster().getName(), iterm.getMTerm().getSigType()]
        if iterm.isOutputSignal():
            driver = entry
        else:
            loads.append(entry)
    for bterm in net.getBTerms():
        entry = [plain(bterm.getName()), "port", bterm.getSigType()]
        if bterm.getIoType() == "INPUT":
            driver = entry
        else:
            loads.append(entry)

    record = {"net": plain(net.getName()), "type": net.getSigType(), "driver": driver, "loads": sorted(loads)}
    if lengths:
        wire = net.getWire()
        record["length_um"] = wire.getLength() / dbu if wire else None
    found[pin] = record

with open(out, "w") as handle:
    json.dump(found, handle)
print(f"electrical_nets: {len(found)} pins read from {database}")
