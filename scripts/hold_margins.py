#!/usr/bin/env python3
# Hold margins against sign-off's extraction

import argparse
import csv
import math
import sys

CLASSES = ("registers", "memories")


def say(text):
    print(f"hold_margins: {text}", flush=True)


def endpoint_class(endpoint):
    if ".u_macro/" in endpoint:
        return "memories"
    return "registers"


def quantile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="endpoint slacks at FF under each estimate, the sign-off extraction last")
    parser.add_argument("--window", type=float, default=30.0, help="endpoints within this hold slack at sign-off, in ps")
    parser.add_argument("--routed-margin", type=float, required=True, help="hold margin of the repair after routing, in ps")
    parser.add_argument("--memory-margin", type=float, required=True, help="extra hold margin at the memories' inputs, in ps")
    parser.add_argument("--routed-estimate", default="flow", help="column of the router's own extraction")
    args = parser.parse_args()

    # Read the table
    try:
        with open(args.table, newline="") as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        say(f"FAIL, cannot read {args.table}: {error}")
        return 2
    if not rows:
        say(f"FAIL, no endpoint in {args.table}")
        return 2
    names = [name for name in rows[0] if name != "endpoint"]
    if len(names) < 2 or args.routed_estimate not in names[:-1]:
        say(f"FAIL, columns {names} lack the estimate {args.routed_estimate} or a sign-off column")
        return 2
    reference = names[-1]

    # Gather the change of slack from each estimate to sign-off, by class, near the hold limit
    changes = {(name, group): [] for name in names[:-1] for group in CLASSES}
    for row in rows:
        try:
            final = float(row[reference])
            values = {name: float(row[name]) for name in names[:-1]}
        except (TypeError, ValueError):
            say(f"FAIL, unparsed row {row}")
            return 2
        if final >= args.window:
            continue
        group = endpoint_class(row["endpoint"])
        for name, value in values.items():
            changes[(name, group)].append(value - final)

    # Print the spread of each estimate's optimism
    say(f"{len(rows)} endpoints read, slack change from each estimate to {reference} for ends under {args.window:g} ps")
    print(f"{'estimate':<14} {'class':<10} {'ends':>6} {'median':>7} {'p99':>7} {'p99.9':>7} {'max':>7}")
    for name in names[:-1]:
        for group in CLASSES:
            values = changes[(name, group)]
            if not values:
                print(f"{name:<14} {group:<10} {0:>6}")
                continue
            print(f"{name:<14} {group:<10} {len(values):>6} {quantile(values, 0.5):>7.2f} {quantile(values, 0.99):>7.2f} "
                  f"{quantile(values, 0.999):>7.2f} {max(values):>7.2f}")

    # The margin after routing must cover the largest optimism of the router's extraction at each class
    failed = False
    for group in CLASSES:
        values = changes[(args.routed_estimate, group)]
        if not values and group == "memories":
            say("memories: no input under the window, so no margin is needed there")
            continue
        if not values:
            say(f"FAIL, no {group} endpoint under the window")
            failed = True
            continue
        margin = args.routed_margin + (args.memory_margin if group == "memories" else 0.0)
        worst = max(values)
        needed = math.ceil(max(0.0, worst))
        if margin < worst:
            say(f"FAIL, {group}: the routed margin of {margin:g} ps is below the largest optimism of {worst:.2f} ps")
            failed = True
        else:
            say(f"{group}: routed margin {margin:g} ps covers the largest optimism of {worst:.2f} ps (needs {needed} ps)")
    if failed:
        say("FAIL")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
