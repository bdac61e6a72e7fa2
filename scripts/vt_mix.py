#!/usr/bin/env python3
"""Threshold-voltage mix of the standard cells in a DEF."""

import argparse
import gzip
import re
import sys
from collections import Counter

FLAVOURS = (("SL", "SLVT"), ("L", "LVT"), ("R", "RVT"))
ASAP7_CELL = re.compile(r"^(?P<base>\w+?)_ASAP7_75t_(?P<flavour>SL|L|R)$")
PHYSICAL_ONLY = {"TAPCELL": "tap", "FILLER": "fill", "DECAP": "decap"}
PHYSICAL_PREFIX = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def components(path):
    """Yield the master name of every component in the DEF."""
    opener = gzip.open if path.endswith(".gz") else open
    inside = False
    statement = ""
    with opener(path, "rt") as text:
        for line in text:
            if not inside:
                inside = line.startswith("COMPONENTS ")
                continue
            if line.startswith("END COMPONENTS"):
                return
            statement += line
            if ";" not in line:
                continue
            words = statement.split()
            statement = ""
            if len(words) >= 3 and words[0] == "-":
                yield words[2]
    if not inside:
        raise ValueError("no COMPONENTS section")
    raise ValueError("COMPONENTS section is not closed")


def count(path):
    """Return (cells by flavour, left out by kind)."""
    cells = Counter()
    left_out = Counter()
    for master in components(path):
        match = ASAP7_CELL.match(master)
        if not match:
            left_out["macro"] += 1
        elif PHYSICAL_PREFIX.match(master):
            left_out[PHYSICAL_ONLY[PHYSICAL_PREFIX.match(master).group(1)]] += 1
        else:
            cells[match.group("flavour")] += 1
    return cells, left_out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF", help="placed or routed DEF, optionally gzipped")
    parser.add_argument("--max-slvt", type=float, default=28.0, metavar="PCT",
                        help="largest SLVT share of the cells (default 28)")
    parser.add_argument("--min-rvt", type=float, metavar="PCT",
                        help="smallest RVT share of the cells (not checked unless given)")
    args = parser.parse_args()

    print(f"vt_mix: reading {args.def_file}", flush=True)
    try:
        cells, left_out = count(args.def_file)
    except (OSError, ValueError, UnicodeDecodeError) as error:
        print(f"vt_mix: FAIL, cannot read {args.def_file}: {error}")
        return 1
    total = sum(cells.values())
    if total == 0:
        print(f"vt_mix: FAIL, no standard cells in {args.def_file}")
        return 1

    # Counts and shares
    print(f"{'flavour':<8} {'cells':>8} {'share':>7}")
    shares = {}
    for suffix, name in FLAVOURS:
        shares[name] = 100.0 * cells[suffix] / total
        print(f"{name:<8} {cells[suffix]:>8} {shares[name]:>6.1f}%")
    print(f"{'total':<8} {total:>8}")
    skipped = ", ".join(f"{number} {kind}" for kind, number in sorted(left_out.items()))
    print(f"left out: {sum(left_out.values())} ({skipped or 'none'})")

    # Bounds
    failures = []
    if shares["SLVT"] > args.max_slvt:
        failures.append(f"SLVT share {shares['SLVT']:.1f}% is over {args.max_slvt:g}%")
    if args.min_rvt is not None and shares["RVT"] < args.min_rvt:
        failures.append(f"RVT share {shares['RVT']:.1f}% is under {args.min_rvt:g}%")
    for failure in failures:
        print(f"vt_mix: FAIL, {failure}")
    if failures:
        return 1
    rvt_bound = f", RVT at least {args.min_rvt:g}%" if args.min_rvt is not None else ""
    print(f"vt_mix: PASS (SLVT at most {args.max_slvt:g}%{rvt_bound})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
