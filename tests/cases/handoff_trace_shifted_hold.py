#!/usr/bin/env python3
# Hand-off test case: a timing view whose hold times at one port lie above the writer's own timing

import re
import sys
from pathlib import Path

if len(sys.argv) != 5:
    sys.exit("usage: handoff_trace_shifted_hold.py VIEW.lib OUTPUT.lib PORT PS")
view, output = Path(sys.argv[1]), Path(sys.argv[2])
port, shift = sys.argv[3], float(sys.argv[4])

# Add the shift to every value of the port's hold tables
lines = view.read_text().splitlines()
inside = False
hold = False
shifted = 0
for index, line in enumerate(lines):
    pin = re.match(r'\s*pin\("?([^")]+)"?\)\s*\{', line)
    if pin:
        inside = pin.group(1) == port
    if not inside:
        continue
    kind = re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", line)
    if kind:
        hold = kind.group(1).startswith("hold")
    values = re.match(r'(\s*(?:values\()?)"([^"]*)"(.*)$', line)
    if hold and values:
        numbers = ",".join(f"{float(value) + shift:.2f}" for value in values.group(2).split(","))
        lines[index] = f'{values.group(1)}"{numbers}"{values.group(3)}'
        shifted += 1

if not shifted:
    sys.exit(f"handoff_trace_shifted_hold: {view} has no hold table at pin {port}")
output.parent.mkdir(parents=True, exist_ok=True)
output.write_text("\n".join(lines) + "\n")
print(f"handoff_trace_shifted_hold: {shifted} rows of {port}'s hold tables in {view} moved by {shift} ps into {output}")
