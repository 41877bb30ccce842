#!/usr/bin/env python3

import argparse
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

from base_graph import stride

RATE = re.compile(r"^rate BG(\d) Z=(\d+) E=(\d+) harq (\d): first lap (\d+) beats in (\d+) cycles, "
                  r"harq_out (\d+) beats in (\d+) cycles"
                  r"(?:, harq_in (\d+) beats in (\d+) cycles, (-?\d+) cycles after the last llr beat, "
                  r"tready low (\d+) cycles in (\d+) stretches, longest (\d+))?"
                  r"(?:, later laps (\d+) beats in (\d+) cycles)?$", re.M)


def build(design, out, threads):
    bench = design["bench"]
    macros = [os.path.join("models", f"{name}.sv") for name in design["macros"]]
    command = ["verilator", "--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD",
               "-Wno-ZERODLY", "--x-initial", "unique", "--x-assign", "unique", "--assert",
               "--Mdir", os.path.join(out, "obj"), "--top-module", bench["top"], "-o", "bench",
               "-j", str(threads), "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1", "-Itb", "-Irtl"]
    command += macros + design["files"] + bench["files"]
    with open(os.path.join(out, "build.log"), "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"FAIL rates: the bench build failed, see {out}/build.log")
    return os.path.join(out, "obj", "bench")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "rates"))
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--binary", help="a bench already built from the current sources")
    options = parser.parse_args()
    out = os.path.abspath(options.out)
    os.makedirs(out, exist_ok=True)

    design = json.load(open(os.path.join(ROOT, "design.json")))
    period_ns = design["clocks"][0]["period_ns"]
    binary = options.binary or build(design, out, options.threads)
    log_path = os.path.join(out, "rates.log")
    with open(log_path, "w") as log:
        result = subprocess.run([binary, "+test=rates", f"+cases={os.path.join(out, 'cases')}",
                                 f"+period_ns={period_ns}"], cwd=ROOT, stdout=log,
                                stderr=subprocess.STDOUT, timeout=600)
    text = open(log_path).read()
    if result.returncode != 0 or "BENCH PASS" not in text or "BENCH FAIL" in text or "ERROR" in text:
        sys.exit(f"FAIL rates: the bench run failed, see {log_path}")

    rows = RATE.findall(text)
    if len(rows) != text.count("\nrate "):
        sys.exit(f"FAIL rates: {text.count(chr(10) + 'rate ') - len(rows)} rate lines not parsed in {log_path}")
    print(f"{'BG':>2} {'Z':>4} {'P':>3} {'q':>3} {'harq':>4} {'lap 1 beats':>11} {'cycles':>7} "
          f"{'out beats':>9} {'cycles':>7} {'beats/cycle':>11} "
          f"{'in wait':>7} {'tready low':>10} {'stretches':>9} {'longest':>7} {'lap beats':>9} {'cycles/beat':>11}")
    for (bg, z, e, harq, first_beats, first_cycles, out_beats, out_cycles, in_beats, in_cycles, wait, low,
         stretches, longest, lap_beats, lap_cycles) in rows:
        lanes, words = stride(int(z))
        line = (f"{bg:>2} {z:>4} {lanes:3d} {words:3d} {harq:>4} {first_beats:>11} {first_cycles:>7} "
                f"{out_beats:>9} {out_cycles:>7} {int(out_beats) / int(out_cycles):11.3f} ")
        line += f"{wait:>7} {low:>10} {stretches:>9} {longest:>7} " if in_beats else f"{'':>7} {'':>10} {'':>9} {'':>7} "
        line += f"{lap_beats:>9} {int(lap_cycles) / int(lap_beats):11.2f}" if lap_beats else ""
        print(line.rstrip())
    print(f"PASS rates: {len(rows)} blocks measured")


if __name__ == "__main__":
    main()
