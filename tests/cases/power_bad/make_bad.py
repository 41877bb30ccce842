#!/usr/bin/env python3
# Copy of an activity file with every register renamed, so that no flop finds its RTL register.
import sys

source, target = sys.argv[1:3]
with open(source) as lines, open(target, "w") as out:
    for line in lines:
        kind, name, activity, duty = line.split()
        if kind == "register":
            name = f"renamed.{name}"
        out.write(f"{kind} {name} {activity} {duty}\n")
