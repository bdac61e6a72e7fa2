#!/usr/bin/env python3
"""Spare NAND resized"""

import argparse
import re
import sys

LARGER = "NAND2x2_ASAP7_75t_R"
SPARE_NAND = re.compile(r"^(\s*-\s+spare_i\d+_nand\d+\s+)(\S+)(\s)")


def main():
    parser = argparse.ArgumentParser(description=f"Copy a DEF with one spare NAND changed to {LARGER}.")
    parser.add_argument("source", help="placed or routed DEF")
    parser.add_argument("target", help="DEF to write")
    options = parser.parse_args()

    changed = None
    section = None
    with open(options.source) as source, open(options.target, "w") as target:
        for line in source:
            if line.startswith("COMPONENTS "):
                section = "COMPONENTS"
            elif line.startswith("END COMPONENTS"):
                section = None
            match = SPARE_NAND.match(line) if section and changed is None else None
            if match and match.group(2) != LARGER:
                changed = (line.split()[1], match.group(2))
                line = SPARE_NAND.sub(lambda found: found.group(1) + LARGER + found.group(3), line, count=1)
            target.write(line)

    if changed is None:
        print(f"spare_resized: no spare NAND to change in {options.source}", file=sys.stderr)
        return 2
    print(f"spare_resized: {changed[0]} changed from {changed[1]} to {LARGER} in {options.target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
