#!/usr/bin/env python3
import argparse
import json
import os
import re
import statistics
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CLASSES = ["scan input", "register output", "clock", "other"]
SECTIONS = {"max slew": "slew", "max capacitance": "cap", "max fanout": "fanout"}


class SortError(Exception):
    pass


# REPORT
# The OpenSTA layout of report_check_types: a section title, a column
# header, a rule, then one line a pin. A line of any other shape stops the
# sort, since the report's layout has not been seen from a sign-off run.
HEADER = re.compile(r"Pin\s+Limit\s+(Slew|Cap|Fanout)\s+Slack")
RULE = re.compile(r"-{20,}")
ENTRY = re.compile(r"(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)?\s*\((VIOLATED|MET)\)")
NAME = re.compile(r"\S+")


def read_report(path):
    if not path.is_file() or path.stat().st_size == 0:
        raise SortError(f"{path} is missing or empty")
    misses = []
    kind = None
    headed = False
    waiting = None
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        line = raw.strip()
        if waiting:
            # A long pin name stands alone, with its figures on the next line.
            line = f"{waiting} {line}"
            if not ENTRY.fullmatch(line):
                raise SortError(f"{path}:{number}: unparsed line '{raw.strip()[:80]}' after the pin {waiting}")
            waiting = None
        if not line:
            continue
        if line in SECTIONS:
            kind = SECTIONS[line]
            headed = False
            continue
        if kind and HEADER.fullmatch(line):
            headed = True
            continue
        if kind and headed and RULE.fullmatch(line):
            continue
        match = ENTRY.fullmatch(line)
        if kind and headed and match:
            if match.group(5) == "VIOLATED":
                value = float(match.group(3))
                misses.append({"pin": match.group(1), "kind": kind, "value": value})
            continue
        if kind and headed and NAME.fullmatch(line) and "/" in line:
            waiting = line
            continue
        raise SortError(f"{path}:{number}: unparsed line '{line[:80]}'")
    if waiting:
        raise SortError(f"{path} ends after the pin {waiting}")
    if kind is None:
        raise SortError(f"{path} holds no max slew, capacitance or fanout section")
    # Sign-off's report opens with a section that holds only the worst pin
    # and then lists every pin again: a pin counts once for each kind.
    unique = {}
    for miss in misses:
        key = (miss["pin"], miss["kind"])
        if key not in unique or miss["value"] > unique[key]["value"]:
            unique[key] = miss
    return list(unique.values())


# DATABASES
def read_nets(database, pins, out, lengths):
    if not Path(database).is_file():
        raise SortError(f"{database} is missing")
    stem = Path(database).stem
    pins_file = out / "pins.txt"
    pins_file.write_text("\n".join(pins) + "\n")
    result = out / f"{stem}.json"
    log = out / f"{stem}.log"
    command = ["openroad", "-python", "-no_splash", "-exit", str(ROOT / "scripts/electrical_nets.py"),
               str(database), str(pins_file), str(result)] + (["lengths"] if lengths else [])
    with open(log, "w") as handle:
        try:
            code = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=3600).returncode
        except subprocess.TimeoutExpired:
            raise SortError(f"reading {database} took over an hour, see {log}")
    if code != 0 or not result.is_file():
        raise SortError(f"openroad stopped with {code} on {database}, see {log}")
    return json.loads(result.read_text())


def terminal(name):
    return name.rpartition("/")[2]


def net_class(pin, record):
    driver, loads = record["driver"], record["loads"]
    if (record["type"] == "CLOCK" or (driver and driver[1].startswith("ICG"))
            or any(terminal(load[0]) in ("CLK", "clk") for load in loads)):
        return "clock"
    if terminal(pin) == "SI" or (loads and all(terminal(load[0]) == "SI" for load in loads)):
        return "scan input"
    if driver and terminal(driver[0]) in ("Q", "QN") and driver[1].startswith(("DFF", "SDF")):
        return "register output"
    return "other"


# The repair after global routing touched a net when its driver, the
# driver's cell or its loads differ between the tree database and the
# global-route database, or when its pin is not in the tree database.
def repaired(pin, tree, routed):
    if routed.get(pin) is None:
        return "later"
    before = tree.get(pin)
    if before is None:
        return "yes"
    return "no" if (before["driver"], before["loads"]) == (routed[pin]["driver"], routed[pin]["loads"]) else "yes"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="the sign-off electrical report")
    parser.add_argument("--final", required=True, help="the database that the report was made from")
    parser.add_argument("--tree", required=True, help="the tree stage's database (4_cts.odb)")
    parser.add_argument("--routed", required=True, help="the global route's database (5_1_grt.odb)")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)

    try:
        misses = read_report(Path(options.report))
        pins = sorted({miss["pin"] for miss in misses})
        print(f"electrical_sort: {len(misses)} misses on {len(pins)} pins in {options.report}")
        if not misses:
            print("PASS electrical_sort: nothing to sort")
            return 0
        final = read_nets(options.final, pins, out, True)
        missing = [pin for pin in pins if final.get(pin) is None]
        if missing:
            raise SortError(f"{len(missing)} pins of the report are not in {options.final}, first {missing[0]}")
        tree = read_nets(options.tree, pins, out, False)
        routed = read_nets(options.routed, pins, out, False)
    except SortError as error:
        print(f"FAIL electrical_sort: {error}")
        return 1

    # GROUPS
    groups = defaultdict(lambda: {"misses": 0, "slew": 0, "cap": 0, "fanout": 0, "worst": 0.0,
                                  "nets": {}, "repaired": set()})
    for miss in misses:
        record = final[miss["pin"]]
        driver = record["driver"][1] if record["driver"] else "none"
        group = groups[(net_class(miss["pin"], record), driver)]
        group["misses"] += 1
        group[miss["kind"]] += 1
        if miss["kind"] == "slew":
            group["worst"] = max(group["worst"], miss["value"])
        group["nets"][record["net"]] = record["length_um"]
        if repaired(miss["pin"], tree, routed) != "no":
            group["repaired"].add(record["net"])

    lines = []
    header = (f"{'class':16s} {'driver cell':26s} {'misses':>6s} {'slew':>5s} {'cap':>4s} {'fanout':>6s} "
              f"{'slew ps':>8s} {'nets':>5s} {'median um':>9s} {'max um':>7s} {'repaired':>8s}")
    lines.append(header)
    ordered = sorted(groups.items(), key=lambda item: (CLASSES.index(item[0][0]), -item[1]["misses"], item[0][1]))
    for (kind, driver), group in ordered:
        lengths = [length for length in group["nets"].values() if length is not None]
        median = f"{statistics.median(lengths):.1f}" if lengths else "-"
        longest = f"{max(lengths):.1f}" if lengths else "-"
        # Sign-off reports slew in ns, a report of the project in ps.
        slew = f"{group['worst'] * (1000 if group['worst'] < 10 else 1):.1f}" if group["slew"] else "-"
        lines.append(f"{kind:16s} {driver:26s} {group['misses']:6d} {group['slew']:5d} {group['cap']:4d} "
                     f"{group['fanout']:6d} {slew:>8s} {len(group['nets']):5d} {median:>9s} "
                     f"{longest:>7s} {len(group['repaired']):8d}")
    for kind in CLASSES:
        count = sum(group["misses"] for (name, _), group in groups.items() if name == kind)
        nets = sum(len(group["nets"]) for (name, _), group in groups.items() if name == kind)
        lines.append(f"electrical_sort: {kind}: {count} misses on {nets} nets")
    text = "\n".join(lines)
    (out / "electrical_sorted.txt").write_text(text + "\n")
    print(text)
    print(f"PASS electrical_sort: {len(misses)} misses in {len(groups)} groups, table in {out}/electrical_sorted.txt")
    return 0


if __name__ == "__main__":
    sys.exit(main())
