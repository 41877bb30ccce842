#!/usr/bin/env python3

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
PROBES = os.path.join("tb", "probes", "decoder_probes.sv")

# Totals over all runs that must not stay at zero: the event is what the check looks at.
MUST_HAPPEN = ("queue_full_stalls", "stall_copies_high", "v2c_saturated_high", "v2c_saturated_low",
               "record_reads", "ext_words_after_close", "writeback_checked")

KEYS = ["queue_full_stalls", "longest_decoder_stall", "stall_copies_high", "v2c_saturated_high",
        "v2c_saturated_low", "record_reads", "record_reads_behind_write", "ext_behind_core_stalls",
        "ext_words_after_close", "ext_follow_after_close", "writeback_checked", "writeback_stalled",
        "writeback_reset", "writeback_worst_over_degree"]
LARGEST = ("longest_decoder_stall", "writeback_worst_over_degree")

# Planted faults of tests/cases/probes_bad, the run that shows each, and the probe's message
PLANTED = [
    ("+plant_v2c", "+test=directed +seed=3", "check_lane: V2C"),
    ("+plant_stall", "+test=directed +seed=3", "posterior_store: queue-full stall in two cycles"),
    ("+plant_hold", "+test=directed +seed=3", "decoder: stall held 65 cycles"),
    ("+plant_copy", "+test=stall +seed=2", "decoder: stall copies"),
    ("+plant_record", "+test=directed +seed=3", "check_store: record row"),
    ("+plant_stage", "+test=workload", "decoder: write-back"),
    ("+plant_lift", "+test=directed +seed=3", "CORE_CYCLES of block 36 (BG1 Z=28 "),
]


def build(design, out, threads, rtl_files):
    bench = design["bench"]
    macros = [os.path.join("models", f"{name}.sv") for name in design["macros"]]
    command = ["verilator", "--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD",
               "-Wno-ZERODLY", "--x-initial", "unique", "--x-assign", "unique", "--assert",
               "--Mdir", os.path.join(out, "obj"), "--top-module", bench["top"], "-o", "bench",
               "-j", str(threads), "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1", "-Itb", "-Irtl"]
    command += macros + rtl_files + bench["files"] + [PROBES]
    with open(os.path.join(out, "build.log"), "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"FAIL probes: the probe build failed, see {out}/build.log")
    return os.path.join(out, "obj", "bench")


def run(binary, plusargs, period_ns, out):
    name = plusargs.replace("+", "").replace(" ", ",")
    arguments = plusargs.split() + [f"+period_ns={period_ns}"]
    with open(os.path.join(out, f"{name}.log"), "w") as log:
        result = subprocess.run([binary] + arguments, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                timeout=600)
    text = open(os.path.join(out, f"{name}.log")).read()
    lines = [line for line in text.splitlines() if line.strip()]
    counts = {key: int(value) for key, value in re.findall(r"^PROBE (\w+) (\d+)", text, re.M)}
    latency = [(kind, int(d), int(words), int(worst))
               for kind, d, words, worst in re.findall(r"^LATENCY (core|extension) (\d+) (\d+) (\d+)$", text, re.M)]
    passed = (result.returncode == 0 and "BENCH PASS" in text and "BENCH FAIL" not in text
              and "%Error" not in text and "ERROR" not in text and all(key in counts for key in KEYS))
    last = next((line for line in reversed(lines) if not line.startswith(("PROBE", "LATENCY"))), "")

    # A run that decodes must give the write-back latency something to check.
    missing = [key for key in KEYS if key not in counts]
    if passed and counts["writeback_checked"] == 0:
        passed = False
        last = "no posterior write-back checked"
    elif missing and result.returncode == 0:
        last = f"no probe count {', '.join(missing)}"
    return name, passed, counts, last, latency


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "probes"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--only", help="run only the runs whose plusargs hold this text")
    parser.add_argument("--patch", help="script that plants the faults in a copy of the RTL")
    options = parser.parse_args()
    os.makedirs(options.out, exist_ok=True)

    design = json.load(open(os.path.join(ROOT, "design.json")))
    period_ns = design["clocks"][0]["period_ns"]
    if options.patch:
        planted(design, options, period_ns)
        return
    binary = build(design, options.out, options.threads, design["files"])
    runs = [plusargs for plusargs in design["bench"]["plusargs"] if not options.only or options.only in plusargs]
    if not runs:
        sys.exit("FAIL probes: no run selected")

    with ThreadPoolExecutor(options.threads) as pool:
        results = list(pool.map(lambda plusargs: run(binary, plusargs, period_ns, options.out), runs))

    totals = dict.fromkeys(KEYS, 0)
    print(f"{'run':28s} {'result':6s} " + " ".join(f"{key:>27s}" for key in KEYS))
    for name, passed, counts, last, _ in results:
        print(f"{name:28s} {'pass' if passed else 'FAIL':6s} "
              + " ".join(f"{counts.get(key, -1):27d}" for key in KEYS))
        if not passed:
            print(f"  {last}")
        for key in KEYS:
            value = counts.get(key, 0)
            totals[key] = max(totals[key], value) if key in LARGEST else totals[key] + value

    # WRITE-BACK LATENCY
    print("write-back latency by layer kind and degree d: worst cycles of the d + 10 allowed, words checked")
    for name, _, counts, _, latency in results:
        layers = ", ".join(f"{kind} {d}: {worst} of {d + 10}, {words}" for kind, d, words, worst in latency)
        print(f"  {name:28s} {layers or 'none'}")

    failed = [name for name, passed, _, _, _ in results if not passed]
    missing = [key for key in MUST_HAPPEN if totals[key] == 0] if not options.only else []
    print("totals: " + ", ".join(f"{key} {value}" for key, value in totals.items()))
    if failed or missing:
        reasons = [f"runs {', '.join(failed)} failed"] if failed else []
        reasons += [f"no run reached {', '.join(missing)}"] if missing else []
        print(f"FAIL probes: {'; '.join(reasons)}")
        sys.exit(1)
    print(f"PASS probes: {len(results)} runs")


def planted(design, options, period_ns):
    """Every planted fault must fail its run with the probe's own message."""
    copy = os.path.join(os.path.abspath(options.out), "rtl")
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, "rtl"), copy)
    result = subprocess.run([sys.executable, os.path.abspath(options.patch), copy], capture_output=True, text=True)
    print(result.stdout.strip())
    if result.returncode != 0:
        sys.exit(f"FAIL probes: {options.patch} failed: {result.stderr.strip()}")
    files = [os.path.join(copy, os.path.basename(name)) for name in design["files"]]
    binary = build(design, options.out, options.threads, files)

    missed = []
    for plant, plusargs, message in PLANTED:
        name, passed, _, last, _ = run(binary, f"{plusargs} {plant}", period_ns, options.out)
        text = open(os.path.join(options.out, f"{name}.log")).read()
        shown = not passed and message in text
        print(f"{plant:16s} {plusargs:28s} {'fails as it must' if shown else 'NOT SHOWN'}: "
              + next((line for line in text.splitlines() if message in line), last))
        if not shown:
            missed.append(plant)
    if missed:
        sys.exit(f"FAIL probes: planted faults {', '.join(missed)} not shown")
    print(f"PASS probes-bad: all {len(PLANTED)} planted faults fail with their probe's message")


if __name__ == "__main__":
    main()
