#!/usr/bin/env python3
"""Copy an abstract with the first shape of one pin moved 0.144 um along x."""

import sys

source, target, pin = sys.argv[1], sys.argv[2], sys.argv[3]
lines = open(source).read().splitlines(keepends=True)
inside = False
for index, line in enumerate(lines):
    words = line.split()
    if words[:2] == ["PIN", pin]:
        inside = True
    elif inside and words[:1] == ["RECT"]:
        values = [float(value) for value in words[1:5]]
        values[0] += 0.144
        values[2] += 0.144
        lines[index] = line[:len(line) - len(line.lstrip())] + "RECT " + " ".join(f"{value:.3f}" for value in values) + " ;\n"
        break
else:
    sys.exit(f"lef_pin_moved: no shape of pin {pin} in {source}")
open(target, "w").write("".join(lines))
print(f"lef_pin_moved: moved the first shape of {pin} in {target}")
