#!/usr/bin/env python3
"""Weak clock leaf buffer

Copies a routed DEF with the first leaf buffer of the clock tree replaced by a
small buffer, whose edge at the registers breaks the clock transition limit.
"""
import re
import sys


def main():
    if len(sys.argv) != 3:
        print("usage: clock_slew_weak_buffer.py DEF OUT", file=sys.stderr)
        return 2
    source, target = sys.argv[1:]
    pattern = re.compile(r"^(\s+- clkbuf_leaf_\S+ )BUFx\w+_ASAP7_75t_\w+( .*)$")
    swapped = None
    with open(source) as lines, open(target, "w") as out:
        for line in lines:
            if swapped is None:
                match = pattern.match(line)
                if match:
                    line = match.group(1) + "BUFx2_ASAP7_75t_R" + match.group(2) + "\n"
                    swapped = line.split()[1]
            out.write(line)
    if swapped is None:
        print("clock_slew_weak_buffer: no clock leaf buffer in " + source, file=sys.stderr)
        return 2
    print("clock_slew_weak_buffer: " + swapped + " is now BUFx2_ASAP7_75t_R")
    return 0


if __name__ == "__main__":
    sys.exit(main())
