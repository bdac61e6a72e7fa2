#!/usr/bin/env python3
"""Mask change list of a metal fix: shapes added and removed on each layer, against the base layout."""

import argparse
import collections
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import metal_wires  # noqa: E402

ORDER = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]


def shapes_by_net(design, geometry):
    nets = {}
    for name in design.nets:
        _, statements, rule = metal_wires.split_net(design.net_block(name))
        nets[name] = (statements, rule)
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--fixed", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--frozen", nargs="+", required=True, help="layers that must not change")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lef = metal_wires.load_lef(args.lef)
    base = metal_wires.Def(args.base)
    fixed = metal_wires.Def(args.fixed)
    base_geometry = metal_wires.Geometry(lef, base)
    fixed_geometry = metal_wires.Geometry(lef, fixed)
    print(f"mask_changes: comparing the wiring of {args.fixed} with {args.base}", flush=True)

    # Cells and special wiring are the base's, which sign-off's frozen check holds; only signal wiring is listed
    for section in ("COMPONENTS", "SPECIALNETS", "PINS"):
        start, end = base.sections[section]
        other_start, other_end = fixed.sections[section]
        if base.lines[start:end + 1] != fixed.lines[other_start:other_end + 1]:
            print(f"mask_changes: FAIL, the {section} section differs from the base", flush=True)
            return 1

    added = collections.Counter()
    removed = collections.Counter()
    added_area = collections.Counter()
    removed_area = collections.Counter()
    changed_nets = []
    for name in sorted(set(base.nets) | set(fixed.nets)):
        old = base.net_block(name) if name in base.nets else None
        new = fixed.net_block(name) if name in fixed.nets else None
        if old == new:
            continue
        old_shapes = collections.Counter()
        new_shapes = collections.Counter()
        if old is not None:
            _, statements, rule = metal_wires.split_net(old)
            for statement in statements:
                old_shapes.update(base_geometry.statement_shapes(statement, rule))
        if new is not None:
            _, statements, rule = metal_wires.split_net(new)
            for statement in statements:
                new_shapes.update(fixed_geometry.statement_shapes(statement, rule))
        plus = new_shapes - old_shapes
        minus = old_shapes - new_shapes
        if plus or minus:
            changed_nets.append(name.replace("\\", ""))
        for (layer, (x1, y1, x2, y2)), count in plus.items():
            added[layer] += count
            added_area[layer] += count * (x2 - x1) * (y2 - y1)
        for (layer, (x1, y1, x2, y2)), count in minus.items():
            removed[layer] += count
            removed_area[layer] += count * (x2 - x1) * (y2 - y1)

    lines = [f"{'layer':<6}{'shapes added':>14}{'um2 added':>12}{'shapes removed':>16}{'um2 removed':>13}  mask"]
    failures = []
    for layer in ORDER:
        new_mask = added[layer] or removed[layer]
        lines.append(f"{layer:<6}{added[layer]:>14}{added_area[layer] / 1e6:>12.4f}{removed[layer]:>16}"
                     f"{removed_area[layer] / 1e6:>13.4f}  {'new' if new_mask else 'as release 1.2'}")
        if new_mask and layer in args.frozen:
            failures.append(layer)
    lines.append(f"nets with changed wiring: {len(changed_nets)}")
    lines.append(f"new masks: {', '.join(layer for layer in ORDER if added[layer] or removed[layer]) or 'none'}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines), flush=True)
    if failures:
        print(f"mask_changes: FAIL, frozen layers changed: {', '.join(failures)}", flush=True)
        return 1
    print("mask_changes: no frozen layer changed", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
