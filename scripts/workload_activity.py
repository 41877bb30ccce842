#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
WRAPPER = "tb/power/workload_window.sv"
CASE = "tests/cases/workload.desc.hex"
LIMITS = "signoff/onaway_ldpc.limits.toml"


class ActivityError(Exception):
    pass


def run(command, log, timeout):
    with open(log, "w") as handle:
        try:
            return subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            raise ActivityError(f"{command[0]} took over {timeout} s, see {log}")


# BENCH
# The sign-off bench with the window wrapper on top, built with SAIF tracing.
def build(design, out, threads):
    bench = design["bench"]
    macros = [f"models/{name}.sv" for name in design["macros"]]
    command = ["verilator", "--binary", "--timing", "--trace-saif", "--timescale", bench.get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "--x-initial", "unique", "--x-assign", "unique", "--Mdir", str(out / "obj"),
               "--top-module", "workload_window", "-o", "bench", "-j", str(threads),
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1", "-Itb", "-Irtl"]
    command += macros + design["files"] + bench["files"] + [WRAPPER]
    log = out / "build.log"
    if run(command, log, 3600) != 0:
        raise ActivityError(f"the bench build failed, see {log}")
    return out / "obj" / "bench"


def simulate(binary, design, out):
    blocks = sum(1 for line in (ROOT / CASE).read_text().splitlines() if line.strip() and not line.startswith("//"))
    saif = out / "workload.saif"
    saif.unlink(missing_ok=True)
    log = out / "workload.log"
    period = design["clocks"][0]["period_ns"]
    code = run([str(binary), "+test=workload", f"+blocks={blocks}", f"+saif={saif}", f"+period_ns={period}"],
               log, 3600)
    text = log.read_text()
    for marker in ("WINDOW FAIL", "BENCH FAIL", "%Error"):
        if marker in text:
            line = next(line for line in text.splitlines() if marker in line)
            raise ActivityError(f"the workload run stopped: {line.strip()}")
    start = re.search(r"^WINDOW START ([\d.]+)$", text, re.M)
    end = re.search(r"^WINDOW END ([\d.]+)$", text, re.M)
    if code != 0 or not start or not end or not saif.is_file():
        raise ActivityError(f"the workload run gave no window and SAIF (exit {code}), see {log}")
    return saif, float(start.group(1)), float(end.group(1)), blocks


# SAIF
# Verilator writes one entry a line. T1 counts from the window's start and
# T0 from time 0, so the window comes from the wrapper's own marks.
SCALES = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
HEADER = re.compile(r'\((SAIFVERSION "[^"]*"\)|DIRECTION "[^"]*"\)|PROGRAM_NAME "[^"]*"\)|DIVIDER / \))')
TIMESCALE = re.compile(r"\(TIMESCALE (\d+)\s*(s|ms|us|ns|ps|fs)\)")
DURATION = re.compile(r"\(DURATION (\d+)\)")
INSTANCE = re.compile(r"\(INSTANCE (\S+)")
ENTRY = re.compile(r"\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)")


def unescape(name):
    return name.replace("\\", "")


def read_saif(path, scope, start_ns, end_ns, period_ns, out):
    scale = None
    duration = None
    stack = []
    entries = 0
    window = end_ns - start_ns
    if window <= 0:
        raise ActivityError(f"empty window from {start_ns} to {end_ns} ns")
    cycles = window / period_ns
    with open(path) as saif, open(out, "w") as handle:
        for number, raw in enumerate(saif, 1):
            line = raw.strip()
            if not line or line.startswith("//") or HEADER.fullmatch(line):
                continue
            match = TIMESCALE.fullmatch(line)
            if match:
                scale = int(match.group(1)) * SCALES[match.group(2)]
                continue
            match = DURATION.fullmatch(line)
            if match:
                duration = int(match.group(1))
                continue
            match = INSTANCE.fullmatch(line)
            if match:
                stack.append(unescape(match.group(1)))
                continue
            if line == "(SAIFILE":
                stack.append(None)
                continue
            if line == "(NET":
                stack.append(None)
                continue
            if line == ")":
                if not stack:
                    raise ActivityError(f"{path}:{number}: unbalanced ')'")
                stack.pop()
                continue
            match = ENTRY.fullmatch(line)
            if match and stack and stack[-1] is None:
                if scale is None:
                    raise ActivityError(f"{path}: no TIMESCALE before the first net")
                path_names = [name for name in stack if name is not None]
                if path_names[:len(scope)] != scope:
                    continue
                inner = path_names[len(scope):]
                name = ".".join(inner + [unescape(match.group(1))])
                t1_ns = int(match.group(3)) * scale
                activity = int(match.group(7)) / cycles
                duty = min(max(t1_ns / window, 0.0), 1.0)
                if not inner:
                    handle.write(f"port {name} {activity:.6g} {duty:.6g}\n")
                handle.write(f"register {name} {activity:.6g} {duty:.6g}\n")
                entries += 1
                continue
            raise ActivityError(f"{path}:{number}: unparsed SAIF line '{line[:80]}'")
    if scale is None or duration is None:
        raise ActivityError(f"{path} has no TIMESCALE or DURATION")
    if abs(duration * scale - end_ns) > period_ns:
        raise ActivityError(f"{path} ends at {duration * scale:.1f} ns, the window at {end_ns:.1f} ns")
    if entries == 0:
        raise ActivityError(f"{path} holds no net under {'/'.join(scope)}")
    return entries, cycles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--saif", help="read this SAIF with --window instead of running the bench")
    parser.add_argument("--window", nargs=2, type=float, metavar=("START_NS", "END_NS"))
    options = parser.parse_args()
    out = Path(options.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    design = json.loads((ROOT / "design.json").read_text())
    period = design["clocks"][0]["period_ns"]

    try:
        if options.saif:
            if not options.window:
                raise ActivityError("--saif needs --window")
            saif, (start, end) = Path(options.saif), options.window
            blocks = None
        else:
            saif, start, end, blocks = simulate(build(design, out, options.threads), design, out)
        entries, cycles = read_saif(saif, ["workload_window", "bench", "dut"], start, end, period,
                                    out / "activity.txt")
    except ActivityError as error:
        print(f"FAIL workload_activity: {error}")
        return 1
    # The macros' stated power, for the power session to add.
    stated = tomllib.loads((ROOT / LIMITS).read_text())["power"]["macro_mw"]
    (out / "macro_mw.txt").write_text("".join(f"{name} {value}\n" for name, value in stated.items()))
    print(f"workload_activity: window {start:.1f} to {end:.1f} ns ({cycles:.0f} clk cycles"
          + (f", {blocks} blocks" if blocks else "") + f"), {entries} nets in {out}/activity.txt")
    print("PASS workload_activity: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
