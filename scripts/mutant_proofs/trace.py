#!/usr/bin/env python3
# ==========================================================================
# trace.py    Counterexample of a miter as a table of steps
# ==========================================================================

import re
import sys

vcd, pattern = sys.argv[1], re.compile(sys.argv[2] if len(sys.argv) > 2 else ".")

names, values, times = {}, {}, []
scope = []
with open(vcd) as file:
    for line in file:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var":
            name = ".".join(scope[1:] + [words[4]])
            if pattern.search(name):
                names.setdefault(words[3], []).append(name)
        elif words[0].startswith("#"):
            times.append(int(words[0][1:]))
        elif words[0][0] == "b" and len(words) == 2 and words[1] in names:
            values.setdefault(words[1], {})[len(times) - 1] = words[0][1:]
        elif words[0][0] in "01xz" and words[0][1:] in names:
            values.setdefault(words[0][1:], {})[len(times) - 1] = words[0][0]

# The trace marks each step at a multiple of 10 and the falling clock between.
steps = [index for index, time in enumerate(times) if time % 10 == 0]
print(f"{'step':24s} " + " ".join(str(step) for step in range(len(steps))))
for code, labels in sorted(names.items(), key=lambda item: item[1][0]):
    row, last = [], "?"
    for index in range(len(times)):
        last = values.get(code, {}).get(index, last)
        if index in steps:
            row.append(hex(int(last, 2))[2:] if set(last) <= {"0", "1"} else last)
    print(f"{labels[0]:24s} " + " ".join(row))
