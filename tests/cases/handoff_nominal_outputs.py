#!/usr/bin/env python3
# Hand-off test case: a timing view with nominal clock-to-output arcs

import re
import sys
from pathlib import Path

if len(sys.argv) != 3:
    sys.exit("usage: handoff_nominal_outputs.py VIEW.lib OUTPUT.lib")
view, output = map(Path, sys.argv[1:])
early, late = 0.95, 1.05

# Take the block's derate back out of every delay arc, as the model writer leaves them. The early arc of each
# pair is the one with an sdf_cond.
lines = view.read_text().splitlines()
result = []
group = []
depth = 0
scaled = 0
for line in lines:
    if not depth and re.match(r"\s*timing\(\)\s*\{", line):
        group, depth = [line], 1
        continue
    if not depth:
        result.append(line)
        continue
    group.append(line)
    depth += line.count("{") - line.count("}")
    if depth:
        continue
    text = "\n".join(group)
    if re.search(r"timing_type\s*:\s*(rising_edge|falling_edge)\s*;", text):
        factor = early if "sdf_cond" in text else late
        table = ""
        for index, entry in enumerate(group):
            name = re.match(r"\s*(\w+)\s*\(", entry)
            if name and name.group(1) != "values":
                table = name.group(1)
            values = re.match(r'(\s*(?:values\()?)"([^"]*)"(.*)$', entry)
            if table in ("cell_rise", "cell_fall") and values:
                numbers = ",".join(f"{float(value) / factor:.2f}" for value in values.group(2).split(","))
                group[index] = f'{values.group(1)}"{numbers}"{values.group(3)}'
        scaled += 1
    result.extend(group)
    group = []

if not scaled:
    sys.exit(f"handoff_nominal_outputs: {view} has no clock-to-output arcs")
output.parent.mkdir(parents=True, exist_ok=True)
output.write_text("\n".join(result) + "\n")
print(f"handoff_nominal_outputs: {scaled} delay arcs of {view} taken back to nominal in {output}")
