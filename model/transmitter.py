import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import numpy as np
from py3gpp.nrCRCEncode import nrCRCEncode
from py3gpp.nrLDPCEncode import nrLDPCEncode, _encode_thangaraj, _load_basegraph
from py3gpp.nrRateMatchLDPC import nrRateMatchLDPC

from base_graph import GRAPHS, lifting_set
from onaway_model import layout

LLR_STEP = 1.0  # channel LLR per unit of the 8-bit input


def information(desc, rng, crc_name=None, zero_punctured=False):
    """K' random bits, the last 24 of them the CRC."""
    # Blocks too short for a CRC (BG2 at Z = 2) carry bare random bits.
    if desc.k_prime <= 24:
        return rng.integers(0, 2, desc.k_prime)
    bits = rng.integers(0, 2, desc.k_prime - 24)
    if zero_punctured:
        bits[:2 * desc.z] = 0
    crc_name = crc_name or ("24B" if desc.crc else "24A")
    return nrCRCEncode(bits, crc_name)[:, 0].astype(int)


def encode(desc, bits):
    """Circular buffer of N bits, -1 at fillers, as nrLDPCEncode returns it."""
    block = np.concatenate([bits, -np.ones(desc.fillers, dtype=int)]).astype(float)[:, None]

    # nrLDPCEncode takes the lifting set from K and a reduced kb, which is wrong
    # for BG2 at K <= 640 (Z <= 64). There the same encoder core is called with
    # the set of TS 38.212 Table 5.3.2-1 that holds Z.
    if desc.bg == 2 and desc.z <= 64:
        message = np.where(block[:, 0] < 0, 0, block[:, 0])
        full = _encode_thangaraj(_load_basegraph(lifting_set(desc.z), 2), desc.z, message).astype(int)
        full[desc.k_prime:desc.k] = -1
        codeword = full[2 * desc.z:]
    else:
        codeword = nrLDPCEncode(block, desc.bg)[:, 0].astype(int)

    check_codeword(desc, bits, codeword)
    return codeword


def check_codeword(desc, bits, codeword):
    graph = GRAPHS[desc.bg]
    z = desc.z
    assert len(codeword) == desc.n
    full = np.concatenate([bits[:2 * z], np.maximum(codeword, 0)])
    assert np.array_equal(full[:desc.k_prime], bits)
    shape = layout(desc.bg, z)
    for l, (index, extension) in enumerate(shape.layers):
        syndrome = np.bitwise_xor.reduce(full[index], axis=0)
        if extension is not None:
            syndrome ^= full[graph.nc * z + extension]
        assert not syndrome.any(), f"codeword fails layer {l}"


def rate_match(desc, codeword):
    return nrRateMatchLDPC(codeword[:, None], desc.e, desc.rv, "BPSK", 1).astype(int)


def channel(bits, snr_db, rng):
    """BPSK over AWGN at Es/N0 = snr_db, 8-bit LLRs clipped to [-127, 127]."""
    variance = 1.0 / (2.0 * 10 ** (snr_db / 10))
    received = 1.0 - 2.0 * bits + rng.normal(0.0, np.sqrt(variance), len(bits))
    llr = 2.0 * received / variance / LLR_STEP
    return np.clip(np.rint(llr), -127, 127).astype(int)
