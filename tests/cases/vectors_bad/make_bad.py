#!/usr/bin/env python3
import sys
from pathlib import Path

# Lane 0 of the 40th beat (line 41, after the header) gets its sign bit
# flipped, as a model change that nobody regenerated would do.
path = Path(sys.argv[1])
lines = path.read_text().splitlines(keepends=True)
beat = lines[40]
lane = int(beat[-3:-1], 16) ^ 0x80
lines[40] = f"{beat[:-3]}{lane:02x}\n"
path.write_text("".join(lines))
print(f"make_bad: {path} line 41 {beat.strip()} -> {lines[40].strip()}")
