#!/usr/bin/env python3
import argparse
import functools
import gzip
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RESULTS = ROOT / "build/flow/results/asap7/onaway_ldpc/base"
CHAINS = 16
LIBRARY_GROUPS = ["SIMPLE", "AO", "OA", "INVBUF", "SEQ"]
FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
MACRO_MODELS = ["models/fakeram7_2048x39.sv", "models/fakeram7_256x256.sv", "models/fakeram_256x128.sv"]
ICG_MODELS = "tb/scan/icg_cells.v"
BENCH = "tb/scan/scan_shift_tb.sv"


class CheckError(Exception):
    pass


def default_database():
    final = RESULTS / "6_final.odb"
    return final if final.exists() else RESULTS / "3_place.odb"


def run(command, log, timeout, env=None):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT,
                                    env=env, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} took over {timeout} s, see {log}")
    return result.returncode


# CHAINS FROM THE DATABASE
def trace_chains(database, out, threads):
    env = dict(os.environ, CHECK_DB=str(database), CHECK_OUT=str(out))
    log = out / "trace.log"
    code = run(["openroad", "-no_splash", "-exit", "-threads", str(threads),
                str(ROOT / "scripts/scan_shift.tcl")], log, 600, env)
    for line in log.read_text().splitlines():
        if line.startswith("FAIL scan:"):
            raise CheckError(line[len("FAIL scan:"):].strip())
    if code != 0:
        raise CheckError(f"openroad stopped with {code}, see {log}")
    return read_chains(out / "chains.txt")


def read_chains(path):
    if not path.exists():
        raise CheckError(f"{path} is missing")
    chains = {}
    clocks = {}
    flops = None
    for line in path.read_text().splitlines():
        match = re.fullmatch(r"chain (\d+) length (\d+) inverted ([01]) buffers (\d+) clock (\w+) first (\S+) last (\S+)", line)
        if match:
            chains[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
            clocks[int(match.group(1))] = match.group(5)
            continue
        match = re.fullmatch(r"flops (\d+)", line)
        if match:
            flops = int(match.group(1))
            continue
        raise CheckError(f"{path}: unparsed line '{line}'")
    if sorted(chains) != list(range(CHAINS)) or flops is None:
        raise CheckError(f"{path} does not list chains 0 to {CHAINS - 1} and the flop count")
    if sum(length for length, _ in chains.values()) != flops:
        raise CheckError(f"{path}: chain lengths do not add up to {flops} flops")
    return chains, flops, clocks


# CELL MODELS FROM LIBERTY
def liberty_files(masters):
    folder = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    files = []
    suffixes = {master.rsplit("_", 1)[-1] for master in masters}
    for suffix, flavour in FLAVOURS.items():
        if suffix not in suffixes:
            continue
        for group in LIBRARY_GROUPS:
            found = sorted(folder.glob(f"asap7sc7p5t_{group}_{flavour}_TT_nldm_*.lib*"))
            if len(found) != 1:
                raise CheckError(f"expected one {group} {flavour} TT Liberty file in {folder}, found {len(found)}")
            files.append(found[0])
    return files


def strip_quoted(text):
    return re.sub(r'"[^"]*"', '""', text)


def parse_liberty(path, wanted):
    opener = gzip.open if path.suffix == ".gz" else open
    cells = {}
    stack = []
    cell = None
    with opener(path, "rt") as handle:
        for raw in handle:
            if "{" not in raw and "}" not in raw and (cell is None or ":" not in raw):
                continue
            line = raw.strip()
            header = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{", line)
            if header:
                kind, name = header.group(1), header.group(2).strip().strip('"')
                stack.append((kind, name))
                if kind == "cell":
                    cell = {"pins": {}, "order": [], "state": None, "other": []} if name in wanted else None
                    if cell is not None:
                        cells[name] = cell
                elif cell is not None and len(stack) == 3:
                    if kind == "pin":
                        cell["pins"][name] = {}
                        cell["order"].append(name)
                    elif kind in ("ff", "latch"):
                        cell["state"] = {"kind": kind, "vars": [v.strip() for v in name.split(",")]}
                    elif kind in ("statetable", "ff_bank", "latch_bank", "bus", "bundle"):
                        cell["other"].append(kind)
            elif cell is not None and len(stack) == 3:
                attribute = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', line)
                if attribute:
                    kind, name = stack[-1]
                    key, value = attribute.group(1), attribute.group(2).strip()
                    if kind == "pin":
                        cell["pins"][name][key] = value
                    elif kind in ("ff", "latch") and cell["state"] is not None:
                        cell["state"][key] = value
            text = strip_quoted(line)
            opens = text.count("{") - (1 if header else 0)
            for _ in range(max(opens, 0)):
                stack.append(("", ""))
            for _ in range(text.count("}")):
                if not stack:
                    raise CheckError(f"{path}: unbalanced braces")
                if stack.pop()[0] == "cell":
                    cell = None
    return cells


def expression(text, names, where):
    tokens = re.findall(r"\s*([A-Za-z_]\w*|[01]|[!*+^()])", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise CheckError(f"{where}: unparsed function '{text}'")
    previous_operand = False
    result = []
    for token in tokens:
        operand = re.fullmatch(r"[A-Za-z_]\w*|[01]", token) is not None
        if re.fullmatch(r"[A-Za-z_]\w*", token) and token not in names:
            raise CheckError(f"{where}: '{token}' in '{text}' is no pin")
        if operand and previous_operand:
            raise CheckError(f"{where}: implicit operator in '{text}'")
        previous_operand = operand or token == ")"
        result.append({"!": "~", "*": "&", "+": "|", "0": "1'b0", "1": "1'b1"}.get(token, token))
    return " ".join(result)


def cell_functions(name, cell):
    if cell["other"]:
        raise CheckError(f"{name}: no model for its {', '.join(cell['other'])}")
    state = cell["state"]
    names = set(cell["pins"]) | set(state["vars"] if state else [])
    inputs = [p for p in cell["order"] if cell["pins"][p].get("direction") == "input"]
    outputs = {}
    for pin in cell["order"]:
        attributes = cell["pins"][pin]
        if attributes.get("direction") != "output":
            continue
        if "function" not in attributes:
            raise CheckError(f"{name}: output {pin} has no function")
        outputs[pin] = expression(attributes["function"], names, name)
    flop = None
    if state:
        if state["kind"] != "ff" or set(state) & {"clear", "preset"}:
            raise CheckError(f"{name}: no model for a latch, clear or preset")
        match = re.fullmatch(r"(!?)(\w+)", state.get("clocked_on", ""))
        if not match or "next_state" not in state:
            raise CheckError(f"{name}: unparsed flop clock")
        flop = {"vars": state["vars"], "edge": "negedge" if match.group(1) else "posedge",
                "clock": match.group(2), "next": expression(state["next_state"], names, name)}
    return {"inputs": inputs, "outputs": outputs, "flop": flop}


# FLAT NETLIST
# Cells with a Liberty function are written out as assignments, and flops
# as one always block for each clock net, because Verilator takes several
# minutes to order 150,000 cell instances or 28,000 flop processes. Clock
# gates and macros stay instances of their models.
CONNECTION = re.compile(r"\s*\.(\w+)\s*\(\s*(\\\S+(?:\s*\[\d+\])?|[^()\\]*?)\s*\)\s*(,|$)")


def split_connections(text, where):
    connections = {}
    position = 0
    while position < len(text):
        match = CONNECTION.match(text, position)
        if not match:
            raise CheckError(f"{where}: unparsed connections '{text[position:position + 60]}'")
        connections[match.group(1)] = match.group(2)
        position = match.end()
    return connections


def statements(path):
    text = path.read_text()
    if re.search(r"\\\S*;", text):
        raise CheckError(f"{path}: an escaped name holds a semicolon")
    parts = [part.strip() for part in text.split(";")]
    if parts[-1].startswith("endmodule"):
        parts[-1:] = ["endmodule", parts[-1][len("endmodule"):].strip()]
    return [part for part in parts if part]


def reference(net):
    return net + " " if net.startswith("\\") and not re.search(r"\s", net) else net


NET = re.compile(r"\\\S+(?:\s*\[\d+\])?|[A-Za-z_]\w*(?:\s*\[\d+\])?|\d+'b[01]")
KEPT_OUTPUTS = {"GCLK", "rd_out"}

# REDUCTION
# The bench holds these pins and reads only scan_out, so they are taken as
# constants and every cell that cannot reach a scan_out port is dropped.
# With scan_en at 1 no flop reads its D, and the functional logic goes.
SHIFT_PINS = {"scan_en": 1, "scan_mode": 1, "rst_n": 1, "presetn": 1}


def kept_connections(text, where):
    connections = {}
    position = 0
    while True:
        match = re.compile(r"\s*\.(\w+)\s*\(").match(text, position)
        if not match:
            break
        index = match.end()
        depth = 1
        while depth:
            if index >= len(text):
                raise CheckError(f"{where}: unbalanced connection of {match.group(1)}")
            if text[index] == "\\":
                while index < len(text) and not text[index].isspace():
                    index += 1
                continue
            depth += {"(": 1, ")": -1}.get(text[index], 0)
            index += 1
        connections[match.group(1)] = NET.findall(text[match.end():index - 1])
        position = index
        comma = re.compile(r"\s*,").match(text, position)
        if comma:
            position = comma.end()
    if text[position:].strip():
        raise CheckError(f"{where}: unparsed connections '{text[position:position + 60]}'")
    return connections


@functools.lru_cache(maxsize=None)
def python_function(function, names):
    text = re.sub(r"1'b([01])", r"\1", function)
    return eval(f"lambda {', '.join(names)}: ({text}) & 1") if names else eval(f"lambda: ({text}) & 1")


def reduce_function(function, variables, constants):
    # The truth table over the free inputs gives a constant output, or the
    # inputs that the output depends on.
    free = [v for v in variables if v not in constants]
    evaluate = python_function(function, tuple(variables))
    table = []
    for bits in range(1 << len(free)):
        values = dict(constants)
        values.update({v: (bits >> i) & 1 for i, v in enumerate(free)})
        table.append(evaluate(*[values[v] for v in variables]))
    if len(set(table)) == 1:
        return table[0], []
    support = [v for i, v in enumerate(free)
               if any(table[b] != table[b ^ (1 << i)] for b in range(len(table)))]
    return None, support


def write_flat_netlist(netlist, path, reduce):
    icg_text = (ROOT / ICG_MODELS).read_text()
    icg_masters = set(re.findall(r"^`ICG_CELL\((\w+)\)", icg_text, re.M))
    kept_masters = icg_masters | {Path(model).stem for model in MACRO_MODELS}
    declarations = []
    cells = []
    for statement in statements(netlist):
        keyword = statement.split(None, 1)[0]
        if keyword in ("module", "input", "output", "inout", "wire", "endmodule"):
            declarations.append(statement)
            continue
        if keyword == "assign":
            match = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+?)", statement, re.S)
            if not match or NET.fullmatch(match.group(1)) is None or NET.fullmatch(match.group(2)) is None:
                raise CheckError(f"{netlist}: unparsed statement '{statement[:80]}'")
            cells.append({"kind": "comb", "master": "assign", "inputs": {"A": match.group(2)},
                          "outputs": {"Y": match.group(1)}, "functions": {"Y": "A"}})
            continue
        head = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
        if not head:
            raise CheckError(f"{netlist}: unparsed statement '{statement[:80]}'")
        master, name, text = head.groups()
        if master in kept_masters:
            pins = kept_connections(text, name)
            cells.append({"kind": "kept", "master": master, "name": name, "text": text, "pins": pins})
        else:
            cells.append({"kind": "cell", "master": master, "name": name,
                          "pins": split_connections(text, name)})

    masters = {cell["master"] for cell in cells if cell["kind"] == "cell"}
    if not masters:
        raise CheckError(f"{netlist} instantiates no cells")
    found = {}
    for library in liberty_files(masters):
        found.update(parse_liberty(library, masters))
    missing = sorted(masters - set(found))
    if missing:
        raise CheckError(f"no Liberty model for {', '.join(missing[:5])}")
    functions = {name: cell_functions(name, cell) for name, cell in found.items()}

    for cell in cells:
        if cell["kind"] != "cell":
            continue
        model = functions[cell["master"]]
        open_pins = [pin for pin in model["inputs"] if not cell["pins"].get(pin)]
        if open_pins:
            raise CheckError(f"{cell['name']}: input {open_pins[0]} is unconnected")
        cell["inputs"] = {pin: cell["pins"][pin] for pin in model["inputs"]}
        cell["outputs"] = {pin: cell["pins"][pin] for pin in model["outputs"] if cell["pins"].get(pin)}
        cell["functions"] = model["outputs"]
        cell["kind"] = "flop" if model["flop"] else "comb"
        cell["flop"] = model["flop"]

    # CONSTANTS
    constants = {"1'b0": 0, "1'b1": 1}
    if reduce:
        constants.update(SHIFT_PINS)
    readers = {}
    for cell in cells:
        if cell["kind"] == "comb":
            for net in cell["inputs"].values():
                readers.setdefault(net, []).append(cell)
    queue = list(constants)
    while queue:
        net = queue.pop()
        for cell in readers.get(net, []):
            known = {pin: constants[n] for pin, n in cell["inputs"].items() if n in constants}
            for pin, out_net in cell["outputs"].items():
                if out_net in constants:
                    continue
                value, _ = reduce_function(cell["functions"][pin], list(cell["inputs"]), known)
                if value is not None:
                    constants[out_net] = value
                    queue.append(out_net)

    # REDUCED FUNCTIONS
    for cell in cells:
        if cell["kind"] not in ("comb", "flop"):
            continue
        variables = list(cell["inputs"])
        known = {pin: constants[n] for pin, n in cell["inputs"].items() if n in constants}
        cell["support"] = set()
        cell["reduced"] = {}
        targets = dict(cell["functions"])
        if cell["kind"] == "flop":
            targets = {"next": cell["flop"]["next"]}
        for pin, function in targets.items():
            if not known:
                cell["reduced"][pin] = (function, variables)
                cell["support"] |= set(variables)
                continue
            value, support = reduce_function(function, variables, known)
            if value is not None:
                cell["reduced"][pin] = (f"1'b{value}", [])
            else:
                fixed = {v: f"1'b{known.get(v, 0)}" for v in variables if v not in support}
                fixed.update({v: v for v in support})
                cell["reduced"][pin] = (substitute(function, fixed), support)
                cell["support"] |= set(support)
    for cell in cells:
        if cell["kind"] == "kept" and cell["master"] in icg_masters and reduce:
            se = cell["pins"].get("SE", [])
            if len(se) == 1 and constants.get(se[0]) == 1:
                cell["ena_tied"] = True

    # LIVE LOGIC
    driver = {}
    for cell in cells:
        if cell["kind"] == "kept":
            outputs = [n for pin, nets in cell["pins"].items() if pin in KEPT_OUTPUTS for n in nets]
        else:
            outputs = list(cell["outputs"].values())
        for net in outputs:
            if net in driver:
                raise CheckError(f"{netlist}: {net} has two drivers")
            driver[net] = cell
    roots = [f"scan_out[{index}]" for index in range(CHAINS)]
    if any(net not in driver for net in roots):
        raise CheckError(f"{netlist}: a scan_out bit has no driver")
    live = set()
    pending = list(roots) if reduce else list(driver)
    while pending:
        net = pending.pop()
        cell = driver.get(net)
        if cell is None or id(cell) in live:
            continue
        live.add(id(cell))
        if cell["kind"] == "kept":
            for pin, nets in cell["pins"].items():
                if pin not in KEPT_OUTPUTS and not (pin == "ENA" and cell.get("ena_tied")):
                    pending.extend(nets)
        else:
            pending.extend(cell["inputs"][pin] for pin in cell["support"])
            if cell["kind"] == "flop":
                pending.append(cell["inputs"][cell["flop"]["clock"]])

    # WRITE
    body = []
    clocked = {}
    used = set()
    flops = 0
    for cell in cells:
        if id(cell) not in live:
            continue
        if cell["kind"] == "kept":
            text = cell["text"]
            if cell.get("ena_tied"):
                text = re.sub(r"\.ENA\((\\\S+ |[^()\s]+)\)", ".ENA(1'b0)", text)
            body.append(f"{cell['master']} {reference(cell['name'])}({text});")
            used.update(n for nets in cell["pins"].values() for n in nets)
            continue
        values = {pin: reference(net) for pin, net in cell["inputs"].items()}
        used.update(cell["inputs"][pin] for pin in cell["support"])
        if cell["kind"] == "flop":
            state = f"flop_{flops}"
            flops += 1
            first, second = cell["flop"]["vars"]
            body.append(f"reg {state};")
            values[first] = state
            values[second] = f"(~{state})"
            function, _ = cell["reduced"]["next"]
            clock = cell["inputs"][cell["flop"]["clock"]]
            used.add(clock)
            clocked.setdefault((cell["flop"]["edge"], reference(clock)), []).append(
                f"  {state} <= {substitute(function, values)};")
            for pin, net in cell["outputs"].items():
                used.add(net)
                body.append(f"assign {reference(net)} = {substitute(cell['functions'][pin], values)};")
        else:
            for pin, net in cell["outputs"].items():
                used.add(net)
                function, _ = cell["reduced"][pin]
                body.append(f"assign {reference(net)} = {substitute(function, values)};")

    bases = {net if re.fullmatch(r"\\\S+", net) else re.sub(r"\s*\[\d+\]$", "", net) for net in used}
    lines = ["// Written by scripts/scan_shift.py from the netlist and the ASAP7 TT Liberty files."]
    for statement in declarations:
        if statement == "endmodule":
            continue
        if statement.startswith("wire"):
            name = re.sub(r"^wire\s*(\[[^\]]*\])?\s*", "", statement).strip()
            if name not in bases:
                continue
        lines.append(statement + " ;")
    lines.extend(body)
    for (edge, clock), updates in clocked.items():
        lines.append(f"always @({edge} {clock}) begin")
        lines.extend(updates)
        lines.append("end")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")
    return len(found), flops, len(live), len(cells)


def substitute(function, values):
    return re.sub(r"(?<![\w'])[A-Za-z_]\w*", lambda m: values[m.group(0)], function)


# SIMULATION
def build(out, flat, threads):
    sources = [ROOT / ICG_MODELS] + [ROOT / m for m in MACRO_MODELS] + [flat, ROOT / BENCH]
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "--top-module", "scan_shift_tb",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "--x-assign", "fast",
               "--x-initial", "unique", "-fno-dfg", "--output-split", "20000",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "-Mdir", str(out / "obj")] + [str(s) for s in sources]
    digest = hashlib.sha256(" ".join(command).encode())
    for source in sources:
        digest.update(Path(source).read_bytes())
    stamp = out / "obj/build.hash"
    binary = out / "obj/Vscan_shift_tb"
    if binary.exists() and stamp.exists() and stamp.read_text() == digest.hexdigest():
        return "reused"
    stamp.unlink(missing_ok=True)
    if run(command, out / "verilate.log", 1500) != 0 or not binary.exists():
        raise CheckError(f"Verilator failed, see {out / 'verilate.log'}")
    stamp.write_text(digest.hexdigest())
    return "built"


def simulate(out, chains):
    with open(out / "chains.hex", "w") as handle:
        for index in range(CHAINS):
            length, inverted = chains[index]
            handle.write(f"{(inverted << 31) | length:08x}\n")
    log = out / "shift.log"
    code = run([str(out / "obj/Vscan_shift_tb"), f"+chains={out / 'chains.hex'}",
                "+verilator+rand+reset+2", "+verilator+seed+1"], log, 600)
    results = {}
    verdict = None
    for line in log.read_text().splitlines():
        match = re.fullmatch(r"chain (\d+) length (\d+) inverted ([01]) checked (\d+) mismatches (\d+) first (-?\d+)", line)
        if match:
            results[int(match.group(1))] = tuple(int(g) for g in match.groups()[1:])
            continue
        match = re.fullmatch(r"SCAN (PASS|FAIL) (.*)", line)
        if match:
            verdict = match.groups()
    if code != 0 or verdict is None or sorted(results) != list(range(CHAINS)):
        raise CheckError(f"the shift run ended without a full report (exit {code}), see {log}")
    return verdict, results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", type=Path, default=None)
    parser.add_argument("--out", type=Path, default=ROOT / "build/checks/scan")
    parser.add_argument("--patch", type=Path, default=None,
                        help="script run on the written netlist before it is simulated")
    parser.add_argument("--full", action="store_true",
                        help="simulate every cell, without reducing the netlist to the shift cone")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    start = time.time()
    database = (args.db or default_database()).resolve()
    out = args.out.resolve()

    try:
        for tool in ["openroad", "verilator"]:
            if shutil.which(tool) is None:
                raise CheckError(f"{tool} is not installed")
        if not database.exists():
            raise CheckError(f"{database} is missing")
        out.mkdir(parents=True, exist_ok=True)
        print(f"scan: database {database} of {time.ctime(database.stat().st_mtime)}")

        chains, flops, clocks = trace_chains(database, out, args.threads)
        lengths = [chains[i][0] for i in range(CHAINS)]
        print("scan: lengths " + " ".join(str(n) for n in lengths))
        print("scan: inverted " + " ".join(str(chains[i][1]) for i in range(CHAINS)))
        print("scan: clocks " + " ".join(clocks[i] for i in range(CHAINS)))
        netlist = out / "netlist.v"
        if args.patch:
            result = subprocess.run([sys.executable, str(args.patch.resolve()), str(out)],
                                    capture_output=True, text=True, cwd=ROOT)
            print(result.stdout.strip())
            if result.returncode != 0:
                raise CheckError(f"{args.patch} failed: {result.stderr.strip()}")
        count, flat_flops, live, total = write_flat_netlist(netlist, out / "flat.v", not args.full)
        how = build(out, out / "flat.v", args.threads)
        print(f"scan: {netlist} with {count} Liberty cell types, {live} of {total} cells and "
              f"{flat_flops} flops simulated, simulator {how}")

        verdict, results = simulate(out, chains)
        bad = []
        for index in range(CHAINS):
            length, inverted, checked, mismatches, first = results[index]
            if (length, inverted) != chains[index]:
                raise CheckError(f"chain {index}: the bench read length {length}, inverted {inverted}")
            if mismatches:
                bad.append(index)
                print(f"scan: chain {index} length {length} inverted {inverted}: "
                      f"{mismatches} of {checked} bits wrong, first at shift {first}")
        seconds = time.time() - start
        figure = (f"{CHAINS} chains, {flops} flops, lengths {min(lengths)} to {max(lengths)}, "
                  f"{verdict[1].split(', ')[-1]}, {seconds:.0f} s")
        if bad or verdict[0] != "PASS":
            names = ", ".join(str(i) for i in bad) if bad else "none listed"
            print(f"FAIL scan: chains {names} wrong; {figure}")
            return 1
        print(f"PASS scan: {figure}")
        return 0
    except CheckError as error:
        print(f"FAIL scan: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
