#!/usr/bin/env python3
import re
import sys


def commands(text):
    joined = re.sub(r"\\\n", " ", text)
    for number, line in enumerate(joined.splitlines(), 1):
        line = line.strip()
        if line and not line.startswith("#"):
            yield number, line


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_sdc_uncertainty.py FILE.sdc")
    path = sys.argv[1]
    try:
        text = open(path).read()
    except OSError as error:
        print(f"FAIL sdc: {path} can't be read ({error})")
        sys.exit(1)

    clocks = set()
    for number, line in commands(text):
        found = re.match(r"create_(generated_)?clock\b.*-name\s+\{?([^\s}]+)", line)
        if found:
            clocks.add(found.group(2))

    clock_values = 0
    pin_values = []
    for number, line in commands(text):
        if not line.startswith("set_clock_uncertainty"):
            continue
        words = line.split()
        if re.search(r"\[get_(pins|cells|ports|nets)\b|\[all_registers\b", line):
            pin_values.append((number, line))
        elif re.search(r"\[get_clocks\b|\[all_clocks\]|-(rise_|fall_)?(from|to)\b", line) or words[-1] in clocks:
            clock_values += 1
        else:
            print(f"FAIL sdc: {path}:{number} names no clock and no pin: {line[:120]}")
            sys.exit(1)

    if clocks == 0 or clock_values == 0:
        print(f"FAIL sdc: {path} has {len(clocks)} clocks and {clock_values} clock uncertainty commands")
        sys.exit(1)
    if pin_values:
        number, line = pin_values[0]
        print(f"FAIL sdc: {path} sets clock uncertainty on pins in {len(pin_values)} commands, "
              f"first at line {number}: {line[:120]}")
        sys.exit(1)
    print(f"PASS sdc: {path} sets clock uncertainty on clocks only ({clock_values} commands, {len(clocks)} clocks)")


if __name__ == "__main__":
    main()
