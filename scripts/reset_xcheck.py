#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = "tb/xcheck/reset_xcheck_tb.sv"
ORDERS = ["core_first", "apb_first"]

# Icarus messages that change nothing in this bench: a wider sensitivity
# list, and $error inside always_ff.
HARMLESS = [
    "constant selects in always_* processes are not fully supported",
    "cannot be synthesized in an always_ff process",
    "have no explicit time unit",
    "may cause confusing timing results",
    "Found both default and",
    "inherits timescale from",
]


class CheckError(Exception):
    pass


def design_files():
    design = json.loads((ROOT / "design.json").read_text())
    files = [ROOT / name for name in design["files"]]
    models = [ROOT / "models" / f"{name}.sv" for name in design["macros"]]
    for path in files + models:
        if not path.exists():
            raise CheckError(f"{path} is missing")
    return design["top"], files, models


# ICARUS WORKAROUNDS
# Each rewrites exactly one flagged line of the copy, never rtl/.
def unpacked_parameter(lines, number, path):
    line = lines[number - 1]
    match = re.search(r"localparam\s+int\s+(\w+)\s*\[(\w+)\]\s*=\s*'\{([^}]*)\};", line)
    if not match:
        raise CheckError(f"{path.name}:{number}: no unpacked int parameter to rewrite")
    name, count, values = match.group(1), match.group(2), [v.strip() for v in match.group(3).split(",")]
    packed = ", ".join(f"32'd{value}" for value in reversed(values))
    lines[number - 1] = line[:match.start()] + f"localparam logic [32*{count}-1:0] {name} = {{{packed}}};" + line[match.end():]
    uses = 0
    for index, text in enumerate(lines):
        if index != number - 1:
            text, found = re.subn(rf"\b{name}\[([^\]]+)\]", rf"{name}[32*(\1) +: 32]", text)
            lines[index] = text
            uses += found
    return f"int array parameter {name} held as a 32-bit packed vector, {uses} uses rewritten"


def enum_cast(lines, number, path):
    line = lines[number - 1]
    match = re.fullmatch(r"(\s*)(\w+)(\s*<=\s*)(.+);(\s*)", line)
    if not match:
        raise CheckError(f"{path.name}:{number}: no assignment to cast")
    target = match.group(2)
    declared = None
    for text in lines:
        found = re.match(rf"\s*(\w+_t)\s+{target}\s*;", text)
        if found:
            declared = found.group(1)
    if declared is None:
        raise CheckError(f"{path.name}:{number}: no enum type for {target}")
    lines[number - 1] = f"{match.group(1)}{target}{match.group(3)}{declared}'({match.group(4)});{match.group(5)}"
    return f"conditional enum assignment cast to {declared}"


FIXES = [
    ("sorry: unpacked array parameters are not supported yet", unpacked_parameter),
    ("error: This assignment requires an explicit cast", enum_cast),
]


def compile_bench(top_files, models, out):
    command = ["iverilog", "-g2012", "-o", str(out / "xcheck.vvp"), "-s", "reset_xcheck_tb"]
    command += [str(p) for p in top_files + models] + [str(ROOT / BENCH)]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT, timeout=600)
    (out / "compile.log").write_text(result.stdout + result.stderr)
    return result.returncode, (result.stdout + result.stderr).splitlines()


def prepare(out):
    top, files, models = design_files()
    copies = out / "rtl"
    if copies.exists():
        shutil.rmtree(copies)
    copies.mkdir(parents=True)
    copied = []
    for path in files:
        target = copies / path.name
        if target.exists():
            raise CheckError(f"two design files are named {path.name}")
        shutil.copy(path, target)
        copied.append(target)

    patches = []
    for _ in range(20):
        code, messages = compile_bench(copied, models, out)
        todo = []
        unknown = []
        for message in messages:
            match = re.match(r"(.+?):(\d+): (.*)", message)
            if any(text in message for text in HARMLESS):
                continue
            fix = next((f for text, f in FIXES if match and text in match.group(3)), None)
            if fix:
                todo.append((Path(match.group(1)), int(match.group(2)), fix))
            elif re.search(r"\b(error|sorry)\b", message, re.I) and not re.fullmatch(r"\d+ error\(s\) during elaboration\.", message):
                unknown.append(message)
        if unknown:
            raise CheckError("Icarus: " + "; ".join(unknown[:3]))
        if not todo:
            if code != 0:
                raise CheckError(f"Icarus stopped with {code}, see {out / 'compile.log'}")
            return top, copied, models, patches
        for path, number, fix in sorted(set(todo), key=lambda t: (str(t[0]), t[1])):
            if path.parent != copies:
                raise CheckError(f"Icarus flagged {path}:{number}, outside the design")
            lines = path.read_text().split("\n")
            what = fix(lines, number, path)
            path.write_text("\n".join(lines))
            patches.append(f"rtl/{path.name}:{number} ({what})")
    raise CheckError("Icarus still flags lines after 20 rounds of workarounds")


def simulate(out, order):
    log = out / f"{order}.log"
    try:
        result = subprocess.run(["vvp", "-n", str(out / "xcheck.vvp"), f"+order={order}"],
                                capture_output=True, text=True, cwd=ROOT, timeout=900)
    except subprocess.TimeoutExpired:
        raise CheckError(f"order {order} took over 900 s")
    log.write_text(result.stdout + result.stderr)
    verdict = None
    unknown = []
    for line in result.stdout.splitlines():
        match = re.match(r"XCHECK (PASS|FAIL) (.*)", line)
        if match:
            verdict = match.groups()
        match = re.match(r"XCHECK X on (\w+) at (\d+) ps", line)
        if match:
            unknown.append(f"{match.group(1)} at {int(match.group(2)) / 1000:.1f} ns")
        if re.match(r"XCHECK APB read", line):
            unknown.append(line[len("XCHECK "):])
    if result.returncode != 0 or verdict is None:
        raise CheckError(f"order {order} ended without a verdict (exit {result.returncode}), see {log}")
    return verdict, unknown


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, default=ROOT / "build/checks/xcheck")
    parser.add_argument("--patch", type=Path, default=None,
                        help="script run on the prepared copy of the RTL before the bench is built")
    args = parser.parse_args()
    start = time.time()
    out = args.out.resolve()

    try:
        for tool in ["iverilog", "vvp"]:
            if shutil.which(tool) is None:
                raise CheckError(f"{tool} is not installed")
        out.mkdir(parents=True, exist_ok=True)
        top, copied, models, patches = prepare(out)
        for patch in patches:
            print(f"reset-x: Icarus workaround in the copy at {patch}")
        if args.patch:
            result = subprocess.run([sys.executable, str(args.patch.resolve()), str(out / "rtl")],
                                    capture_output=True, text=True, cwd=ROOT)
            print(result.stdout.strip())
            if result.returncode != 0:
                raise CheckError(f"{args.patch} failed: {result.stderr.strip()}")
            code, _ = compile_bench(copied, models, out)
            if code != 0:
                raise CheckError(f"the patched copy does not compile, see {out / 'compile.log'}")

        with ThreadPoolExecutor(len(ORDERS)) as pool:
            results = dict(zip(ORDERS, pool.map(lambda order: simulate(out, order), ORDERS)))

        failed = False
        figures = []
        for order in ORDERS:
            verdict, unknown = results[order]
            print(f"reset-x: {order}: {verdict[0]} {verdict[1]}")
            for item in unknown:
                print(f"reset-x: {order}: {item}")
            failed |= verdict[0] != "PASS"
            counts = re.search(r"(\d+) core and (\d+) APB cycles checked", verdict[1])
            if not counts:
                raise CheckError(f"unparsed verdict '{verdict[1]}'")
            figures.append(f"{order} {counts.group(1)} clk and {counts.group(2)} pclk cycles")
        summary = f"{', '.join(figures)}, {len(patches)} Icarus workarounds, {time.time() - start:.0f} s"
        if failed:
            first = next(u for o in ORDERS for u in results[o][1]) if any(results[o][1] for o in ORDERS) else "see logs"
            print(f"FAIL reset-x: unknown control output ({first}); {summary}")
            return 1
        print(f"PASS reset-x: no unknown control output; {summary}")
        return 0
    except (CheckError, subprocess.TimeoutExpired) as error:
        print(f"FAIL reset-x: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
