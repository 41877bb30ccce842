#!/usr/bin/env python3

import argparse
import itertools
import os
import sys
from collections import deque

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
TABLE = os.path.join(ROOT, "tests", "cases", "table.hex")
DEPTH = 3            # queue registers; the macro's write register is the fourth word
BUBBLE = -1


def extension_degrees(path):
    """Degrees of the extension layers (layer 4 and up) of both graphs, from the table image."""
    with open(path) as source:
        words = [int(line, 16) for line in source if line.strip() and not line.startswith("//")]
    if len(words) != 256:
        sys.exit(f"FAIL queue-reach: {path} holds {len(words)} words, not 256")
    degrees = set()
    for directory, layers in ((2, 46), (5, 42)):
        for layer in range(4, layers):
            entry = (words[directory + layer // 16] >> (16 * (layer % 16))) & 0xFFFF
            degrees.add(entry >> 11)
    if not degrees or min(degrees) < 2:
        sys.exit(f"FAIL queue-reach: no extension layer degrees in {path}")
    return sorted(degrees)


def reachable(degree, bank_edges, latency):
    """Breadth-first search over every issue pattern that the scheduler could make and more: any
    bubbles before a row group's first edge and any stall cycles, for any number of row groups.
    Returns the issue window in which a read of this bank raises a queue-full stall right behind
    the extension edge, or None."""
    ext = degree - 1
    delay = degree + latency

    def reads(item):
        return item != BUBBLE and item != ext and item in bank_edges

    # state: last issued items (oldest first), queue count, forced stall, read held in the read stage
    start = ((BUBBLE,) * (delay + 2), 0, False, BUBBLE)
    seen = {start}
    todo = deque([start])
    while todo:
        window, count, forced, held = todo.popleft()

        # Stalled cycle: the queue drains unless the held read is for this bank
        moves = [(window, count - 1 if count > 0 and not reads(held) else count, False, held)]

        if not forced:
            after_group = window[-1] in (BUBBLE, ext)
            for item in ((BUBBLE, 0) if after_group else (window[-1] + 1,)):
                push = reads(window[-delay])
                due = reads(item)
                preempt = due and push and count == DEPTH
                if preempt and window[-1] == ext and window[-2] not in (BUBBLE, ext):
                    return window[-2:] + (item,)
                drain = (not due or preempt) and (count != 0 or push)
                stored = push and not (drain and count == 0)
                taken = drain and count != 0
                moves.append((window[1:] + (item,), count + int(stored) - int(taken), preempt, item))

        for move in moves:
            if move not in seen:
                seen.add(move)
                todo.append(move)
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", default=TABLE)
    parser.add_argument("--latency", type=int, default=10, help="cycles from a read to its write-back, beyond the degree")
    parser.add_argument("--bound-extra", type=int, default=0, help="edges a bank may hold beyond floor(d/2)")
    options = parser.parse_args()

    found = []
    for degree in extension_degrees(options.table):
        bound = degree // 2 + options.bound_extra
        sets = 0
        for size in range(1, min(bound, degree - 1) + 1):
            for others in itertools.combinations(range(1, degree - 1), size - 1):
                bank_edges = frozenset((0,) + others)
                sets += 1
                window = reachable(degree, bank_edges, options.latency)
                if window is not None:
                    found.append((degree, sorted(bank_edges), window))
        print(f"degree {degree:2d}: {sets:4d} bank sets with edge 0, at most {bound} edges a bank, "
              f"{sum(1 for f in found if f[0] == degree)} reach the stall")

    for degree, bank_edges, window in found[:10]:
        print(f"  degree {degree}, bank holds edges {bank_edges}: issue {window[0]}, {window[1]}, {window[2]}")
    if found:
        print(f"FAIL queue-reach: {len(found)} bank sets raise a queue-full stall with the extension edge in the read stage")
        sys.exit(1)
    print("PASS queue-reach: no bank set raises a queue-full stall with the extension edge in the read stage")


if __name__ == "__main__":
    main()
