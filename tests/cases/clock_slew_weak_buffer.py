#!/usr/bin/env python3
"""Weak clock leaf buffer

Copies a routed DEF with the clock tree's leaf buffer of the most loads
replaced by a small buffer, whose edge at the registers breaks the clock
transition limit.
"""
import re
import sys


def main():
    if len(sys.argv) != 3:
        print("usage: clock_slew_weak_buffer.py DEF OUT", file=sys.stderr)
        return 2
    source, target = sys.argv[1:]
    text = open(source).read()

    # Count the loads of each net that a leaf buffer drives
    loads = {}
    nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
    for statement in nets.split(";"):
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        drivers = [inst for inst, pin in pins if inst.startswith("clkbuf_leaf_") and pin == "Y"]
        if drivers:
            loads[drivers[0]] = len(pins) - 1
    if not loads:
        print("clock_slew_weak_buffer: no clock leaf buffer in " + source, file=sys.stderr)
        return 2
    chosen = max(sorted(loads), key=lambda name: loads[name])

    pattern = re.compile(r"^(\s+- " + re.escape(chosen) + r" )BUFx\w+_ASAP7_75t_\w+( .*)$", re.M)
    text, count = pattern.subn(lambda match: match.group(1) + "BUFx2_ASAP7_75t_R" + match.group(2), text)
    if count != 1:
        print(f"clock_slew_weak_buffer: {count} placements of {chosen} in {source}", file=sys.stderr)
        return 2
    open(target, "w").write(text)
    print(f"clock_slew_weak_buffer: {chosen}, driving {loads[chosen]} loads, is now BUFx2_ASAP7_75t_R")
    return 0


if __name__ == "__main__":
    sys.exit(main())
