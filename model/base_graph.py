import numpy as np
from py3gpp.nrLDPCEncode import _load_basegraph

# TS 38.212 Table 5.3.2-1, one row per lifting set
LIFTING_SETS = [
    [2, 4, 8, 16, 32, 64, 128, 256],
    [3, 6, 12, 24, 48, 96, 192, 384],
    [5, 10, 20, 40, 80, 160, 320],
    [7, 14, 28, 56, 112, 224],
    [9, 18, 36, 72, 144, 288],
    [11, 22, 44, 88, 176, 352],
    [13, 26, 52, 104, 208],
    [15, 30, 60, 120, 240],
]

LIFTING_SIZES = sorted(z for row in LIFTING_SETS for z in row)


def lifting_set(z):
    for index, row in enumerate(LIFTING_SETS):
        if z in row:
            return index
    return None


def stride(z):
    """Lanes P and words q of the strided layout."""
    base = LIFTING_SETS[lifting_set(z)][0]
    j = (z // base).bit_length() - 1
    lanes = 1 << min(j, 4)
    return lanes, z // lanes


def strided_read(z, shift, group):
    """Word and lane rotation that row group g reads for an edge with this shift."""
    lanes, words = stride(z)
    s = shift % z
    w0, m0 = s % words, (s // words) % lanes
    return (group + w0) % words, (m0 + (group + w0) // words) % lanes


class BaseGraph:
    def __init__(self, bg):
        self.bg = bg
        self.rows, self.columns = (46, 68) if bg == 1 else (42, 52)
        self.kb = 22 if bg == 1 else 10
        self.nc = self.kb + 4
        self.ne = self.columns - self.nc

        shifts = np.stack([_load_basegraph(i, bg).astype(int) for i in range(8)])
        connected = shifts[0] >= 0
        for i in range(1, 8):
            assert np.array_equal(connected, shifts[i] >= 0)

        # edges per layer in ascending column order
        self.layers = []
        for row in range(self.rows):
            columns = np.flatnonzero(connected[row])
            self.layers.append([(int(c), [int(s) for s in shifts[:, row, c]]) for c in columns])

        for row, edges in enumerate(self.layers):
            core = [c for c, _ in edges if c < self.nc]
            extension = [(c, s) for c, s in edges if c >= self.nc]
            if row < 4:
                assert not extension
            else:
                assert len(extension) == 1
                c, s = extension[0]
                assert c == self.nc + row - 4 and s == [0] * 8
            assert core

    def degree(self, layer):
        return len(self.layers[layer])

    def edge_count(self):
        return sum(len(edges) for edges in self.layers)


GRAPHS = {1: BaseGraph(1), 2: BaseGraph(2)}
