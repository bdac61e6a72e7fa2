#!/usr/bin/env python3
"""Summary of the worst paths of a timing report: ends, logic levels, cell and wire delay."""

import re
import sys

PIN = re.compile(r"^\s*(?:\d+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)")


def summarize(block):
    """Return levels, cell delay and wire delay of one path of a report with input pins."""
    pins = []
    for line in block.split("data arrival time")[0].splitlines():
        match = PIN.match(line)
        if match:
            pins.append((float(match.group(1)), match.group(3), match.group(4)))
    cell = wire = 0.0
    levels = 0
    for index, (delay, pin, kind) in enumerate(pins):
        instance = pin.rsplit("/", 1)[0]
        before = pins[index - 1][1].rsplit("/", 1)[0] if index else None
        if kind == "in":
            continue
        # An output pin follows the input pin of its own cell, and its increment is the cell's delay
        if instance == before and "/" in pin:
            cell += delay
            levels += 1
        else:
            wire += delay
    return max(levels - 1, 0), cell, wire


def main(report, count):
    rows = []
    for block in open(report).read().split("Startpoint: ")[1:]:
        slack = re.search(r"(-?[\d.]+)\s+slack", block)
        if not slack:
            continue
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        group = re.search(r"Path Group: (\S+)", block).group(1)
        rows.append((float(slack.group(1)), group, start, end, *summarize(block)))
    rows.sort()
    print(f"{'slack':>7} {'group':<10} {'levels':>6} {'cell':>6} {'wire':>6}  start -> end")
    for slack, group, start, end, levels, cell, wire in rows[:count]:
        print(f"{slack:7.1f} {group:<10} {levels:6d} {cell:6.1f} {wire:6.1f}  {start} -> {end}")


if __name__ == "__main__":
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: path_summary.py REPORT [COUNT]")
    main(sys.argv[1], int(sys.argv[2]) if len(sys.argv) == 3 else 20)
