#!/usr/bin/env python3

import os
import sys

os.environ.setdefault("OMP_NUM_THREADS", "2")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "2")

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import numpy as np

from base_graph import GRAPHS, LIFTING_SIZES, lifting_set, stride, strided_read
from onaway_model import (CRC_POLYNOMIAL, Descriptor, combine, crc_remainder, decode,
                          run_block, selection)
from table_gen import (BANKS, EDGE_BASE, TABLE_PATH, build_table, check_banks, read_table)
from transmitter import channel, encode, information, rate_match

failures = []


def check(condition, message):
    print(("ok    " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def transmit(desc, snr_db, seed):
    rng = np.random.default_rng(seed)
    bits = information(desc, rng)
    llr = channel(rate_match(desc, encode(desc, bits)), snr_db, rng)
    return bits, llr


# REFERENCE, ONE ROW AT A TIME

def clamp(x, bound):
    return max(-bound, min(bound, x))


def reference_combine(desc, llr, harq_in):
    n, z = desc.n, desc.z
    filler = [desc.k_prime <= p + 2 * z < desc.k for p in range(n)]
    staged = [0] * n
    p = desc.k0
    for value in llr:
        while filler[p]:
            p = (p + 1) % n
        staged[p] = clamp(staged[p] + max(int(value), -127), 127)
        p = (p + 1) % n
    held = [max(int(h), -127) for h in harq_in] if desc.harq else [0] * n
    return [127 if filler[p] else clamp(held[p] + staged[p], 127) for p in range(n)]


def reference_decode(desc, combined, extension_rows=False):
    graph, z = desc.graph, desc.z
    shift_set = lifting_set(z)
    nc = graph.nc
    post, ext = {}, {}
    for v in range(graph.columns * z):
        if v < 2 * z:
            post[v] = 0
        elif v < nc * z:
            post[v] = 127 if desc.k_prime <= v < desc.k else combined[v - 2 * z]
        else:
            ext[v] = clamp(combined[v - 2 * z], 15)
    active = [l < 4 or any(combined[(nc + l - 4) * z - 2 * z + i] != 0 for i in range(z))
              for l in range(graph.rows)]
    records = {}
    iterations, passed = 0, False

    def magnitude(e, min1, min2, idx):
        return max((min2 if e == idx else min1) - 1, 0)

    for iteration in range(desc.max_iter):
        iterations += 1
        met, flipped = True, False
        for l in range(graph.rows):
            if not active[l]:
                continue
            edges = graph.layers[l]
            d = len(edges)
            for r in range(z):
                vs = [c * z + (r + s[shift_set] % z) % z for c, s in edges]
                is_ext = [c >= nc for c, _ in edges]
                if iteration == 0:
                    c2v_old = [0] * d
                else:
                    min1, min2, idx, stored = records[(l, r)]
                    sg = list(stored) + ([ext[vs[-1]] < 0] if is_ext[-1] else [])
                    t = 0
                    for b in sg:
                        t ^= b
                    c2v_old = []
                    for e in range(d):
                        m = magnitude(e, min1, min2, idx)
                        c2v_old.append(-m if t ^ sg[e] else m)
                u = [ext[vs[e]] if is_ext[e] else clamp(post[vs[e]] - c2v_old[e], 127) for e in range(d)]
                a = [abs(clamp(x, 15)) for x in u]
                sg = [x < 0 for x in u]
                min1 = min(a)
                idx = a.index(min1)
                min2 = min(a[e] for e in range(d) if e != idx)
                t = 0
                for b in sg:
                    t ^= b
                parity = 0
                for e in range(d):
                    m = magnitude(e, min1, min2, idx)
                    value = clamp(u[e] + (-m if t ^ sg[e] else m), 127)
                    parity ^= value < 0
                    if not is_ext[e]:
                        flipped |= (value < 0) != (post[vs[e]] < 0)
                        post[vs[e]] = value
                if l < 4 or extension_rows:
                    met &= parity == 0
                records[(l, r)] = (min1, min2, idx, [sg[e] for e in range(d) if not is_ext[e]])
        if met and not flipped:
            passed = True
            break
    return [post[v] for v in range(nc * z)], iterations, passed, sum(active[4:])


# CHECKS

def check_crc():
    rng = np.random.default_rng(1)
    for crc, name in ((0, "24A"), (1, "24B")):
        desc = Descriptor(z=4, bg=2, crc=crc)
        bits = information(desc, rng)
        check(crc_remainder(bits, CRC_POLYNOMIAL[crc]) == 0, f"CRC-{name} of an encoded block is 0")
        bits[7] ^= 1
        check(crc_remainder(bits, CRC_POLYNOMIAL[crc]) != 0, f"CRC-{name} catches a flipped bit")


def check_selection():
    rng = np.random.default_rng(3)
    cases = [(1, 6, 0, 0.7, 0), (1, 6, 2, 1.0, 20), (2, 9, 3, 1.6, 11), (2, 9, 1, 2.3, 0)]
    for bg, z, rv, share, fillers in cases:
        desc = Descriptor(z=z, bg=bg, rv=rv, fillers=fillers)
        desc.e = int(share * (desc.n - fillers))
        codeword = encode(desc, information(desc, rng))
        positions, _ = selection(desc)
        check(np.array_equal(codeword[positions], rate_match(desc, codeword)),
              f"selection from k0 matches nrRateMatchLDPC, BG{bg} rv {rv} E={desc.e} F={fillers}")


def check_high_snr():
    cases = [(1, 2, 0, 0), (1, 13, 1, 30), (1, 36, 0, 0), (2, 11, 2, 20), (2, 15, 3, 0), (2, 56, 0, 40)]
    for bg, z, rv, fillers in cases:
        desc = Descriptor(z=z, bg=bg, rv=rv, fillers=fillers, max_iter=10, crc=z % 2, tag=z)
        desc.e = desc.n - fillers
        bits, llr = transmit(desc, 3.0, z)
        block = run_block(desc.pack(), llr)
        good = block.crc_ok and block.parity_ok and np.array_equal(block.bits, bits)
        check(good, f"BG{bg} Z={z} rv {rv} at 3 dB decodes in {block.iterations} iterations with CRC_OK")


def check_low_snr():
    desc = Descriptor(z=24, bg=1, max_iter=5, tag=3)
    desc.e = desc.n // 2
    _, llr = transmit(desc, -4.0, 9)
    block = run_block(desc.pack(), llr)
    check(block.iterations == 5 and not block.parity_ok and not block.crc_ok,
          f"BG1 Z=24 at -4 dB stops at the limit: {block.iterations} iterations, PARITY_OK {int(block.parity_ok)}")


def check_reference():
    rng = np.random.default_rng(7)
    cases = [
        (Descriptor(z=5, bg=1, rv=2, max_iter=6, fillers=17), 0.6, 0.0, False),
        (Descriptor(z=3, bg=2, rv=1, max_iter=6, fillers=5, harq=1), 1.5, 0.5, True),
        (Descriptor(z=4, bg=2, rv=3, max_iter=4), 0.8, -2.0, False),
        (Descriptor(z=7, bg=1, rv=0, max_iter=3), 1.0, 4.0, False),
    ]
    for desc, share, snr, harq in cases:
        desc.e = int(share * (desc.n - desc.fillers))
        _, llr = transmit(desc, snr, desc.z)
        llr[llr == -127] = -128
        harq_in = rng.integers(-128, 128, desc.n) if harq else None
        combined = combine(desc, llr, harq_in)
        expected = reference_combine(desc, llr, harq_in)
        check(list(combined) == expected, f"combined buffer matches the per-position loop, BG{desc.bg} Z={desc.z}")
        result = decode(desc, combined)
        post, iterations, passed, layers = reference_decode(desc, expected)
        same = (list(result.posterior) == post and result.iterations == iterations
                and result.parity_ok == passed and result.layers == layers)
        check(same, f"decoder matches the per-row loop, BG{desc.bg} Z={desc.z}: "
              f"{iterations} iterations, {layers} layers, PARITY_OK {int(passed)}")


def check_extension_sign():
    # An extension bit received with the wrong sign at |15| can never meet its own row,
    # because a new C2V reaches only 14. The early stop must not depend on that row.
    desc = Descriptor(z=8, bg=2, max_iter=6, tag=5)
    desc.e = desc.n
    _, llr = transmit(desc, 6.0, 21)
    positions, _ = selection(desc)
    extension = np.flatnonzero(positions >= (desc.graph.nc - 2) * desc.z)[0]
    llr[extension] = 15 if llr[extension] < 0 else -15
    combined = combine(desc, llr)
    _, old_iterations, old_passed, _ = reference_decode(desc, combined, extension_rows=True)
    check(old_iterations == desc.max_iter and not old_passed,
          f"with its extension rows in the parity test a block with one wrong extension sign "
          f"runs {old_iterations} iterations, PARITY_OK {int(old_passed)}")
    post, iterations, passed, _ = reference_decode(desc, combined)
    result = decode(desc, combined)
    block = run_block(desc.pack(), llr)
    check(result.parity_ok and result.iterations < desc.max_iter and block.crc_ok
          and list(result.posterior) == post and (result.iterations, result.parity_ok) == (iterations, passed),
          f"with the core rows alone it stops after {result.iterations} iterations with PARITY_OK and CRC_OK")


def check_table():
    words, assignments, _ = build_table()
    check(read_table(TABLE_PATH) == words, "table.hex matches the generator")
    offset = {1: 2, 2: 5}
    for bg in (1, 2):
        graph = GRAPHS[bg]
        banks = [(words[bg - 1] >> (6 * c)) & 3 for c in range(graph.nc)]
        slots = [(words[bg - 1] >> (6 * c + 2)) & 15 for c in range(graph.nc)]
        check((banks, slots) == tuple(map(list, assignments[bg])), f"BG{bg} column directory")
        layers_ok = True
        for l, edges in enumerate(graph.layers):
            entry = (words[offset[bg] + l // 16] >> (16 * (l % 16))) & 0xFFFF
            degree, start = entry >> 11, entry & 0xFF
            layers_ok &= degree == len(edges) and start >= EDGE_BASE and (entry >> 8) & 7 == 0
            for e, (column, shifts) in enumerate(edges):
                edge = (words[start + e // 3] >> (85 * (e % 3))) & ((1 << 85) - 1)
                ext = column >= graph.nc
                layers_ok &= edge & 0x7F == column and (edge >> 9) & 1 == ext
                layers_ok &= (edge >> 7) & 3 == (0 if ext else banks[column])
                layers_ok &= [(edge >> (10 + 9 * i)) & 511 for i in range(8)] == shifts
                layers_ok &= edge >> 82 == 0
        check(layers_ok, f"BG{bg} layer directory and edge words decode back to the base graph")
        check_banks(graph, banks)
        try:
            check_banks(graph, [c % BANKS if c != 3 else 0 for c in range(graph.nc)] if bg == 1
                        else [0] * graph.nc)
            check(False, f"BG{bg} bank rules reject a bad assignment")
        except AssertionError:
            check(True, f"BG{bg} bank rules reject a bad assignment")


def check_strided():
    good = True
    for z in LIFTING_SIZES:
        lanes, words = stride(z)
        good &= -(-z // 16) <= words <= 24
        shifts = {s[lifting_set(z)] for graph in GRAPHS.values() for edges in graph.layers for _, s in edges}
        for shift in shifts:
            for group in range(words):
                word, rotation = strided_read(z, shift, group)
                for lane in range(lanes):
                    variable = word + ((lane + rotation) % lanes) * words
                    good &= variable == (group + lane * words + shift) % z
    check(good, "strided words and rotations reach variable (r + s) mod Z at all 51 sizes")


def check_descriptor():
    desc = Descriptor(z=384, bg=2, rv=3, crc=1, harq=1, max_iter=31, fillers=300, e=100000, tag=0xA5)
    check(Descriptor.unpack(desc.pack()) == desc, "descriptor packs and unpacks")
    bad = [Descriptor(z=17, e=10), Descriptor(z=16, max_iter=0, e=10), Descriptor(z=16, e=0),
           Descriptor(z=16, fillers=20 * 16, e=10)]
    check(all(not d.valid for d in bad) and Descriptor(z=16, fillers=319, e=1).valid,
          "invalid descriptors are found")
    block = run_block(bad[0].pack())
    check(block.status == 1 << 7 and block.harq_out is None and not block.decisions,
          "an invalid descriptor gives DESC_ERR alone")


def main():
    check_descriptor()
    check_crc()
    check_selection()
    check_table()
    check_strided()
    check_reference()
    check_extension_sign()
    check_high_snr()
    check_low_snr()
    print(f"{len(failures)} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
