#!/usr/bin/env python3
"""Group the endpoints of a summary timing report by start and end register bank, with the worst slack of each."""

import argparse
import collections
import re
import sys


def bank(pin):
    """Return a register bank's name from a pin, with indices as [*]."""
    name = pin.split("/")[0]
    name = re.sub(r"\$_.*", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report_checks -format summary output")
    parser.add_argument("--below", type=float, default=0.0, help="list endpoints with slack below this, in ps")
    args = parser.parse_args()
    rows = 0
    groups = collections.defaultdict(list)
    for line in open(args.report).read().splitlines():
        fields = line.split()
        if len(fields) < 3 or fields[0] == "Startpoint" or fields[0].startswith("-") or line.startswith("[WARNING"):
            continue
        try:
            slack = float(fields[-1])
        except ValueError:
            sys.exit(f"path_groups: FAIL, unparsed line: {line}")
        cells = [field for field in fields[1:-1] if not field.startswith("(")]
        if not cells:
            sys.exit(f"path_groups: FAIL, no endpoint in line: {line}")
        rows += 1
        if slack < args.below:
            groups[(bank(fields[0]), bank(cells[-1]))].append(slack)
    if not rows:
        sys.exit("path_groups: FAIL, no path in the report")
    print(f"path_groups: {rows} endpoints, {sum(map(len, groups.values()))} below {args.below} ps in {len(groups)} groups")
    print(f"{'worst':>7} {'ends':>5}  start -> end")
    for (start, end), slacks in sorted(groups.items(), key=lambda item: min(item[1])):
        print(f"{min(slacks):7.1f} {len(slacks):5d}  {start} -> {end}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
