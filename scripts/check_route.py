#!/usr/bin/env python3
"""Routing check: router violations, unrouted nets, negative slack and limits, each failing unless the pending list names it."""

import argparse
import re
import sys
from pathlib import Path


def pending_patterns(path, name):
    """Items under this design's name in the pending list, as (check, item pattern)."""
    patterns = []
    if not path.is_file():
        return patterns
    for line in path.read_text().splitlines():
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        key = line.split()[0]
        parts = key.split(":", 2)
        if len(parts) < 2 or parts[0] != name:
            continue
        patterns.append((parts[1], parts[2] if len(parts) == 3 else "*"))
    return patterns


def listed(patterns, check, item):
    """Whether a pending row covers the item; only * is special, as in sign-off."""
    for row_check, row_item in patterns:
        regex = ".*".join(map(re.escape, row_item.split("*")))
        if row_check == check and re.fullmatch(regex, item):
            return True
    return False


def router_violations(report):
    """Items rules/TYPE/LAYER with their counts, from the router's last report."""
    counts = {}
    kind = None
    for line in report.read_text().splitlines():
        match = re.match(r"violation type:\s*(.+)", line)
        if match:
            kind = match.group(1).strip().replace(" ", "_")
            continue
        match = re.search(r"on Layer (\S+)", line)
        if match and kind:
            item = f"rules/{kind}/{match.group(1)}"
            counts[item] = counts.get(item, 0) + 1
            kind = None
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True, help="configuration name in the pending list")
    parser.add_argument("--pending", required=True, type=Path)
    parser.add_argument("--drc", required=True, type=Path, help="the router's violation report")
    parser.add_argument("--routing", required=True, type=Path, help="routing summary of the flow")
    parser.add_argument("timing", nargs="+", type=Path, help="timing summaries, one for each mode")
    args = parser.parse_args()

    for path in [args.drc, args.routing, *args.timing]:
        if not path.is_file():
            sys.exit(f"check_route: FAIL, {path} is missing")
    patterns = pending_patterns(args.pending, args.name)
    failures = 0

    def judge(check, item, text):
        nonlocal failures
        if listed(patterns, check, item):
            print(f"  open  {text} (pending {args.name}:{check}:{item})")
        else:
            print(f"  FAIL  {text}")
            failures += 1

    # Router violations
    violations = router_violations(args.drc)
    print(f"Router: {sum(violations.values())} violations")
    for item, count in sorted(violations.items()):
        judge("routing", item, f"{count} router violations {item}")

    # Unrouted nets
    summary = dict(line.split(None, 1) for line in args.routing.read_text().splitlines() if " " in line and not line.startswith("unrouted_net"))
    if "unrouted" not in summary:
        sys.exit(f"check_route: FAIL, {args.routing} gives no count of unrouted nets")
    unrouted = int(summary["unrouted"])
    print(f"Routing: {unrouted} unrouted nets")
    if unrouted:
        judge("routing", "opens", f"{unrouted} unrouted nets")

    # Slack of each mode and corner
    for path in args.timing:
        rows = [line.split() for line in path.read_text().splitlines() if line.startswith("slack ")]
        if not rows:
            sys.exit(f"check_route: FAIL, {path} has no slack")
        for row in rows:
            item, worst, total, count = row[1], float(row[3]), float(row[5]), int(row[7])
            print(f"Slack {item}: worst {worst:.1f} ps, total {total:.1f} ps, {count} failing ends")
            if worst < 0:
                judge("slack", item, f"{item} slack {worst:.1f} ps")

    # Slew and load limits of each mode and corner
    for path in args.timing:
        for row in [line.split() for line in path.read_text().splitlines() if line.startswith("electrical ")]:
            item, count = row[1], int(row[2])
            if count:
                judge("electrical", item, f"{item}: {count} pins over the limit")

    if failures:
        print(f"check_route: {failures} failed")
        return 1
    print("check_route: all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
