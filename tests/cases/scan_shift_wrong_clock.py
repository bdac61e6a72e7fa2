#!/usr/bin/env python3
# Scan shift test case: a ctl_clk flop stitched into a clk chain

import re
import sys
from pathlib import Path

if len(sys.argv) != 4:
    sys.exit("usage: scan_shift_wrong_clock.py NETLIST CHAIN_LIST OUTPUT_DIR")
netlist, chain_list, output = map(Path, sys.argv[1:])
source_chain, source_position = "16", 60
target_chain, target_position = "3", 500

# Read the chain list
header, *lines = chain_list.read_text().splitlines()
rows = [line.split("\t") for line in lines]


def row(chain, position):
    for fields in rows:
        if fields[0] == chain and fields[2] == str(position):
            return fields
    sys.exit(f"scan_shift_wrong_clock: chain {chain} has no position {position}")


moved, after_moved = row(source_chain, source_position), row(source_chain, source_position + 1)
before, after = row(target_chain, target_position), row(target_chain, target_position + 1)
if moved[1] == before[1]:
    sys.exit(f"scan_shift_wrong_clock: chains {source_chain} and {target_chain} are both on {moved[1]}")

# Find the pins of the four flops involved
text = netlist.read_text()


def pin_pattern(name, pin):
    return re.compile(r"(\\" + re.escape(name) + r"\s+\([^;]*?\." + pin + r"\()([^)]*)(\))")


def pin_net(name, pin):
    match = pin_pattern(name, pin).search(text)
    if not match:
        sys.exit(f"scan_shift_wrong_clock: {name} has no {pin} pin in {netlist}")
    return match.group(2)


moved_input = pin_net(moved[3], "SI")
moved_output = pin_net(after_moved[3], "SI")
before_output = pin_net(after[3], "SI")

# Close the gap in the source chain and splice the flop in after the target position
for name, net in ((after_moved[3], moved_input), (moved[3], before_output), (after[3], moved_output)):
    text = pin_pattern(name, "SI").sub(lambda match: match.group(1) + net + match.group(3), text, count=1)

# Write the chain list that such a stitch would come with, keeping the target chain's clock
flip = int(moved[4]) ^ int(after_moved[4])
edited = []
for fields in rows:
    chain, clock, position, name, inverted = fields
    if fields is moved:
        continue
    later = position == "end" or int(position) > (source_position if chain == source_chain else target_position)
    if chain == source_chain and later:
        position = position if position == "end" else str(int(position) - 1)
        inverted = str(int(inverted) ^ flip)
    elif chain == target_chain and later:
        position = position if position == "end" else str(int(position) + 1)
        inverted = str(int(inverted) ^ flip)
    edited.append("\t".join((chain, clock, position, name, inverted)))
    if fields is before:
        edited.append("\t".join((target_chain, before[1], str(target_position + 1), moved[3], after[4])))

# Write the netlist and the chain list
output.mkdir(parents=True, exist_ok=True)
(output / "final.v").write_text(text)
(output / "scan_chains.txt").write_text("\n".join([header, *edited]) + "\n")
print(f"scan_shift_wrong_clock: {moved[3]} (clock pin on {pin_net(moved[3], 'CLK')}) moved from chain "
      f"{source_chain} position {source_position} to chain {target_chain} position {target_position + 1} "
      f"(clock pins on {pin_net(before[3], 'CLK')}), in {output}")
