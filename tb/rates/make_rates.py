#!/usr/bin/env python3

import argparse
import os
import shutil
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

from make_vectors import Case, summary

# One lifting size for each lane count and a spread of words a column
SIZES = (8, 15, 16, 24, 32, 36, 64, 104, 128, 208, 256, 384)


def rates():
    case = Case("rates")
    for bg in (1, 2):
        for number, z in enumerate(SIZES):
            seed = 900 + 100 * bg + 2 * number
            first = case.send(1.0, seed, bg=bg, z=z, rv=0, share=1.0, max_iter=2)
            case.send(1.0, seed + 1, bits=first.sent, earlier=first, bg=bg, z=z, rv=2, harq=1,
                      share=1.3, max_iter=2)
    return case


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "rates", "cases"))
    folder = parser.parse_args().out
    os.makedirs(folder, exist_ok=True)
    case = rates()
    summary(case, case.write(folder))
    shutil.copy(os.path.join(ROOT, "tests", "cases", "table.hex"), folder)


if __name__ == "__main__":
    main()
