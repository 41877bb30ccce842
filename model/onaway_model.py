import os
import sys
from dataclasses import dataclass, field

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import numpy as np

from base_graph import GRAPHS, lifting_set

LANES = 16
CRC_POLYNOMIAL = {0: 0x1864CFB, 1: 0x1800063}  # gCRC24A, gCRC24B
RV_START = {1: (0, 17, 33, 56), 2: (0, 13, 25, 43)}


def sat8(x):
    return np.clip(x, -127, 127)


def sat5(x):
    return np.clip(x, -15, 15)


def hd(x):
    return x < 0


# DESCRIPTOR

@dataclass
class Descriptor:
    z: int
    bg: int = 1
    rv: int = 0
    crc: int = 0
    harq: int = 0
    max_iter: int = 8
    fillers: int = 0
    e: int = 1
    tag: int = 0
    reserved: int = 0

    FIELDS = (("z", 0, 9), ("bg_bit", 9, 1), ("rv", 10, 2), ("crc", 12, 1), ("harq", 13, 1),
              ("max_iter", 14, 5), ("fillers", 19, 13), ("e", 32, 17), ("reserved", 49, 7),
              ("tag", 56, 8))

    @property
    def bg_bit(self):
        return self.bg - 1

    def pack(self):
        word = 0
        for name, low, width in self.FIELDS:
            value = getattr(self, name)
            assert 0 <= value < (1 << width), f"{name} = {value} does not fit"
            word |= value << low
        return word

    @classmethod
    def unpack(cls, word):
        values = {name: (word >> low) & ((1 << width) - 1) for name, low, width in cls.FIELDS}
        values["bg"] = values.pop("bg_bit") + 1
        return cls(**values)

    @property
    def graph(self):
        return GRAPHS[self.bg]

    @property
    def k(self):
        return self.graph.kb * self.z

    @property
    def k_prime(self):
        return self.k - self.fillers

    @property
    def n(self):
        return (self.graph.columns - 2) * self.z

    @property
    def k0(self):
        return RV_START[self.bg][self.rv] * self.z

    @property
    def valid(self):
        if lifting_set(self.z) is None or self.max_iter == 0 or self.e == 0:
            return False
        return self.fillers < self.k - 2 * self.z


# COMBINER

def filler_mask(desc):
    """Fillers by circular-buffer position p (codeword bit p + 2Z)."""
    bit = np.arange(desc.n) + 2 * desc.z
    return (bit >= desc.k_prime) & (bit < desc.k)


def selection(desc):
    """Buffer positions of the E new LLRs, in transmission order."""
    fillers = filler_mask(desc)
    order = (desc.k0 + np.arange(desc.n)) % desc.n
    lap = order[~fillers[order]]
    repeats = -(-desc.e // len(lap))
    return np.tile(lap, repeats)[:desc.e], len(lap)


def combine(desc, llr, harq_in=None):
    llr = np.maximum(np.asarray(llr, dtype=np.int32), -127)
    assert len(llr) == desc.e
    positions, lap = selection(desc)

    # each lap added with saturation
    staged = np.zeros(desc.n, dtype=np.int32)
    for start in range(0, desc.e, lap):
        where = positions[start:start + lap]
        staged[where] = sat8(staged[where] + llr[start:start + lap])

    held = np.zeros(desc.n, dtype=np.int32)
    if desc.harq:
        assert harq_in is not None and len(harq_in) == desc.n
        held = np.maximum(np.asarray(harq_in, dtype=np.int32), -127)

    combined = sat8(held + staged)
    combined[filler_mask(desc)] = 127
    return combined


# DECODER

class Layout:
    """Variable indices of every layer's edges at one lifting size."""

    def __init__(self, bg, z):
        graph = GRAPHS[bg]
        shift_set = lifting_set(z)
        rows = np.arange(z)
        self.layers = []
        for l, edges in enumerate(graph.layers):
            core = [(c, s[shift_set] % z) for c, s in edges if c < graph.nc]
            index = np.array([c * z + (rows + s) % z for c, s in core])
            extension = None
            if l >= 4:
                extension = (l - 4) * z + rows
            self.layers.append((index, extension))


_layouts = {}


def layout(bg, z):
    if (bg, z) not in _layouts:
        _layouts[(bg, z)] = Layout(bg, z)
    return _layouts[(bg, z)]


def magnitudes(min1, min2, idx, degree):
    edges = np.arange(degree)[:, None]
    chosen = np.where(edges == idx[None, :], min2[None, :], min1[None, :])
    return np.maximum(chosen - 1, 0)


def messages(min1, min2, idx, signs, total):
    m = magnitudes(min1, min2, idx, signs.shape[0])
    return np.where(signs ^ total[None, :], -m, m)


@dataclass
class Decode:
    posterior: np.ndarray
    iterations: int
    parity_ok: bool
    layers: int
    passes: list = field(default_factory=list)


def decode(desc, combined):
    graph = desc.graph
    z = desc.z
    shape = layout(desc.bg, z)

    # initial values
    core = np.zeros(graph.nc * z, dtype=np.int32)
    core[2 * z:] = combined[:(graph.nc - 2) * z]
    bit = np.arange(graph.nc * z)
    core[(bit >= desc.k_prime) & (bit < desc.k)] = 127
    extension_llr = combined[(graph.nc - 2) * z:]
    extension = sat5(extension_llr)

    active = [l < 4 or bool(np.any(extension_llr[(l - 4) * z:(l - 3) * z] != 0))
              for l in range(graph.rows)]
    records = [None] * graph.rows
    passes = []

    for iteration in range(desc.max_iter):
        checks_met = True
        flipped = False

        for l in range(graph.rows):
            if not active[l]:
                continue
            index, ext_index = shape.layers[l]
            x = extension[ext_index] if ext_index is not None else None
            old = core[index]

            # old check-to-variable messages
            if iteration == 0:
                c2v_old = np.zeros_like(old)
            else:
                min1, min2, idx, stored = records[l]
                signs = stored if x is None else np.vstack([stored, hd(x)[None, :]])
                total = np.bitwise_xor.reduce(signs, axis=0)
                c2v_old = messages(min1, min2, idx, signs, total)[:len(index)]

            # variable-to-check and search
            u = sat8(old - c2v_old)
            if x is not None:
                u = np.vstack([u, x[None, :]])
            a = np.abs(sat5(u))
            signs = hd(u)
            idx = np.argmin(a, axis=0)
            min1 = a[idx, np.arange(z)]
            others = a.copy()
            others[idx, np.arange(z)] = 99
            min2 = others.min(axis=0)
            total = np.bitwise_xor.reduce(signs, axis=0)

            # new messages and update
            updated = sat8(u + messages(min1, min2, idx, signs, total))
            new = updated[:len(index)]
            core[index] = new

            flipped |= bool(np.any(hd(new) != hd(old)))
            if l < 4:
                checks_met &= not np.any(np.bitwise_xor.reduce(hd(updated), axis=0))
            records[l] = (min1, min2, idx, signs[:len(index)])

        passes.append(checks_met and not flipped)
        if passes[-1]:
            break

    return Decode(core, len(passes), passes[-1], sum(active[4:]), passes)


# DECISIONS AND STATUS

def crc_remainder(bits, polynomial):
    register = 0
    for b in bits:
        register = (register << 1) | int(b)
        if register >> 24:
            register ^= polynomial
    return register


def status_word(crc_ok=0, parity_ok=0, iterations=0, desc_err=0, len_err=0, tag=0, layers=0):
    return (int(crc_ok) | int(parity_ok) << 1 | iterations << 2 | int(desc_err) << 7
            | int(len_err) << 8 | tag << 16 | layers << 24)


def pack_bits(bits, width=64):
    words = []
    for start in range(0, len(bits), width):
        value = 0
        for offset, b in enumerate(bits[start:start + width]):
            value |= int(b) << offset
        words.append(value)
    return words


def pack_lanes(values, count):
    """Beats of 16 LLRs, lane 0 in the low byte, lanes past the data zero."""
    values = list(values)
    beats = []
    for start in range(0, count, LANES):
        value = 0
        for lane, llr in enumerate(values[start:start + LANES]):
            value |= (int(llr) & 0xFF) << (8 * lane)
        beats.append(value)
    return beats


@dataclass
class Block:
    desc: Descriptor
    harq_out: np.ndarray = None
    decisions: list = field(default_factory=list)
    status: int = 0
    crc_ok: bool = False
    parity_ok: bool = False
    iterations: int = 0
    layers: int = 0
    bits: np.ndarray = None


def run_block(word, llr=None, harq_in=None):
    desc = Descriptor.unpack(word)
    if not desc.valid:
        return Block(desc, status=status_word(desc_err=1, tag=desc.tag))

    combined = combine(desc, llr, harq_in)
    result = decode(desc, combined)
    bits = hd(result.posterior[:desc.k_prime])
    crc_ok = crc_remainder(bits, CRC_POLYNOMIAL[desc.crc]) == 0
    status = status_word(crc_ok, result.parity_ok, result.iterations, tag=desc.tag, layers=result.layers)
    return Block(desc, combined, pack_bits(bits), status, crc_ok, result.parity_ok,
                 result.iterations, result.layers, bits)
