#!/usr/bin/env python3
# Scan shift test case: two swapped scan inputs

import re
import sys
from pathlib import Path

if len(sys.argv) != 4:
    sys.exit("usage: scan_shift_swap.py NETLIST CHAIN_LIST OUTPUT")
netlist, chain_list, output = map(Path, sys.argv[1:])
chain, first, second = "3", 200, 600

# Find the two flops of chain 3
names = {}
for line in chain_list.read_text().splitlines()[1:]:
    fields = line.split("\t")
    if fields[0] == chain and fields[2] in (str(first), str(second)):
        names[int(fields[2])] = fields[3]
if len(names) != 2:
    sys.exit(f"scan_shift_swap: chain {chain} has no positions {first} and {second}")

# Swap their scan inputs, which cuts positions 200 to 599 out of the chain
text = netlist.read_text()
nets = {}
for position, name in names.items():
    pattern = re.compile(r"(\\" + re.escape(name) + r"\s+\([^;]*?\.SI\()([^)]*)(\))")
    match = pattern.search(text)
    if not match:
        sys.exit(f"scan_shift_swap: {name} has no SI pin in {netlist}")
    nets[position] = (pattern, match.group(2))
for position, other in ((first, second), (second, first)):
    pattern, _ = nets[position]
    text = pattern.sub(lambda match: match.group(1) + nets[other][1] + match.group(3), text, count=1)
output.parent.mkdir(parents=True, exist_ok=True)
output.write_text(text)
print(f"scan_shift_swap: chain {chain} positions {first} and {second} swapped "
      f"({nets[first][1]} and {nets[second][1]}) in {output}")
