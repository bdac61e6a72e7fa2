#!/usr/bin/env python3
"""Share of the spare cells in the total power at SS, from the sign-off's table of instance power."""

import argparse
import collections
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--used", help="spares_used.tsv of the metal fix, to split used from unused spares")
    parser.add_argument("--report", required=True, help="report.json of the same run, for its total power")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    used = set()
    if args.used:
        with open(args.used) as handle:
            if handle.readline().split("\t")[0] != "instance":
                sys.exit("spare_power: unexpected header in " + args.used)
            used = {line.split("\t")[0] for line in handle if line.strip()}

    totals = collections.Counter()
    groups = collections.defaultdict(collections.Counter)
    count = collections.Counter()
    with open(args.table) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            print(f"spare_power: FAIL, unexpected header {header} in {args.table}")
            return 2
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                print(f"spare_power: FAIL, line {number} of {args.table} has {len(fields)} fields")
                return 2
            name = fields[0]
            values = [float(value) for value in fields[2:]]
            for key, value in zip(("internal", "switching", "leakage", "total"), values):
                totals[key] += value
            if re.match(r"spare_i\d+_", name):
                group = "used spares" if name in used else "unused spares"
                count[group] += 1
                for key, value in zip(("internal", "switching", "leakage", "total"), values):
                    groups[group][key] += value
    if not totals["total"]:
        print(f"spare_power: FAIL, no power in {args.table}")
        return 2
    with open(args.report) as handle:
        figures = json.load(handle).get("figures", {})
    if "power_mw" not in figures:
        print(f"spare_power: FAIL, no power_mw figure in {args.report}")
        return 2
    block_mw = float(figures["power_mw"])
    lines = [f"power at SS from {args.table}",
             f"{'group':<16}{'cells':>7}{'internal mW':>14}{'switching mW':>14}{'leakage mW':>13}{'total mW':>12}"
             f"{'share':>9}"]
    for group in ("unused spares", "used spares"):
        if count[group]:
            values = groups[group]
            lines.append(f"{group:<16}{count[group]:>7}{values['internal'] * 1e3:>14.6f}"
                         f"{values['switching'] * 1e3:>14.6f}{values['leakage'] * 1e3:>13.6f}"
                         f"{values['total'] * 1e3:>12.6f}{values['total'] * 1e3 / block_mw * 100:>8.4f}%")
    lines.append(f"{'instances':<16}{'':>7}{totals['internal'] * 1e3:>14.3f}{totals['switching'] * 1e3:>14.3f}"
                 f"{totals['leakage'] * 1e3:>13.3f}{totals['total'] * 1e3:>12.3f}")
    lines.append(f"block total power {block_mw:.3f} mW (the run's power_mw, which adds the memories' stated power); "
                 "shares are of that")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
