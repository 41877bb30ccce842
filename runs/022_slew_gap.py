#!/usr/bin/env python3
"""Gap between the global route's slew estimate and the extracted slew on
the pins that a sign-off slew report lists over the limit.

    runs/022_slew_gap.py REPORT GRT_LOG

REPORT is the sign-off run's max_slew.rpt (slew in ns), GRT_LOG the output
of runs/022_slew_gap.tcl ("pin NAME PS" lines). Each pin of the report
must have its estimate, or the script fails."""
import re
import statistics
import sys

ENTRY = re.compile(r"(\S+)\s+([\d.]+)\s+([\d.]+)\s+(-?[\d.]+)\s+\((VIOLATED|MET)\)")


def main(report, grt_log):
    extracted = {}
    for line in open(report):
        match = ENTRY.fullmatch(line.strip())
        if match and match.group(5) == "VIOLATED":
            extracted[match.group(1)] = float(match.group(3)) * 1000
    estimate = {}
    for line in open(grt_log):
        if line.startswith("pin "):
            _, name, value = line.split()
            estimate[name] = float(value)
    if not extracted:
        print(f"FAIL slew_gap: no pin over the limit in {report}")
        return 1
    missing = sorted(set(extracted) - set(estimate))
    if missing:
        print(f"FAIL slew_gap: {len(missing)} pins of the report have no estimate, first {missing[0]}")
        return 1
    limit = 320.0
    gaps = sorted(extracted[pin] - estimate[pin] for pin in extracted)
    ratios = sorted(extracted[pin] / estimate[pin] for pin in extracted)
    over = sum(1 for pin in extracted if estimate[pin] > limit)
    print(f"slew_gap: {len(gaps)} pins, {over} over {limit:.0f} ps at the global route's estimate")
    print(f"slew_gap: extracted minus estimate, ps: min {gaps[0]:.1f} median {statistics.median(gaps):.1f} "
          f"90% {gaps[int(0.9 * (len(gaps) - 1))]:.1f} max {gaps[-1]:.1f}")
    print(f"slew_gap: extracted over estimate: min {ratios[0]:.3f} median {statistics.median(ratios):.3f} "
          f"max {ratios[-1]:.3f}")
    flag = (1 - min(estimate[pin] for pin in extracted) / limit) * 100
    keep = (1 - 1 / ratios[-1]) * 100
    print(f"slew_gap: a margin of {flag:.1f}% flags every pin at the estimate "
          f"(limit {limit * (1 - flag / 100):.1f} ps)")
    print(f"slew_gap: a margin of {keep:.1f}% keeps every pin under {limit:.0f} ps once extracted, "
          f"if a repaired net keeps its ratio (largest {ratios[-1]:.3f})")
    for margin in (10, 20, 25, 30, 34):
        cut = limit * (1 - margin / 100)
        flagged = sum(1 for pin in extracted if estimate[pin] > cut)
        print(f"slew_gap: margin {margin}%: {flagged} of {len(extracted)} pins over {cut:.1f} ps at the estimate")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        print(__doc__)
        sys.exit(2)
    sys.exit(main(sys.argv[1], sys.argv[2]))
