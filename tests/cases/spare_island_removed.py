#!/usr/bin/env python3
"""Spare island removed"""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import check_spares  # noqa: E402


def log(message):
    print(f"spare_island_removed: {message}", flush=True)


def choose(layout, macros, reach_um):
    """Return (island, registers it alone serves, registers already out of reach)."""
    registers, islands = check_spares.distances(layout, macros)
    if not registers:
        raise check_spares.Unusable(f"no registers in {layout.path}")
    limit = round(2 * reach_um * layout.units)
    flops = [(island, point) for island, (point, flop, counts) in islands.items() if flop]
    alone = {island: 0 for island, point in flops}
    outside = 0
    for name, (x, y) in registers:
        near = [island for island, (ix, iy) in flops if abs(x - ix) + abs(y - iy) <= limit]
        if not near:
            outside += 1
        elif len(near) == 1:
            alone[near[0]] += 1
    if not alone:
        raise check_spares.Unusable(f"no island with a spare flip-flop in {layout.path}")
    island = max(sorted(alone), key=lambda name: alone[name])
    return island, alone[island], outside


def main():
    parser = argparse.ArgumentParser(description="Copy a DEF without the spare island that serves most registers alone.")
    parser.add_argument("source", help="placed or routed DEF")
    parser.add_argument("target", help="DEF to write")
    parser.add_argument("--island", required=True, help="cells of an island: kind master count tie, ...")
    parser.add_argument("--reach", type=float, required=True, metavar="UM")
    parser.add_argument("--lefs", required=True, help="LEF files, separated by spaces")
    options = parser.parse_args()

    try:
        check_spares.read_plan(options.island)
        macros = check_spares.read_lefs(options.lefs.split())
        layout = check_spares.read_def(options.source)
        island, alone, outside = choose(layout, macros, options.reach)
    except check_spares.Unusable as error:
        log(f"cannot run: {error}")
        return 2
    if alone == 0:
        log(f"no island's removal leaves a register without a spare flip-flop within {options.reach:g} um")
        return 2

    # Check that nothing but the island's own tie nets reaches its cells
    prefix = f"spare_i{island}_"
    cells = {name for name in layout.spares if name.startswith(prefix)}
    nets = {name for name in layout.spare_nets if name.startswith(prefix)}
    for (instance, pin), on in layout.pins.items():
        if instance in cells and set(on) - nets:
            log(f"cannot run: {instance} {pin} is on {', '.join(sorted(set(on) - nets))}, outside its island")
            return 2

    # Copy all but the island's components and tie nets, with the counts lowered
    section = None
    statement = []
    dropped = {"COMPONENTS": 0, "NETS": 0}
    with open(options.source) as source, open(options.target, "w") as target:
        for line in source:
            words = line.split()
            if section is None and words[:1] in (["COMPONENTS"], ["NETS"]):
                section = words[0]
                left = len(cells) if section == "COMPONENTS" else len(nets)
                target.write(f"{section} {int(words[1]) - left} ;\n")
                continue
            if section is not None and words[:2] == ["END", section] and not statement:
                section = None
            if section is None or not (statement or words[:1] == ["-"]):
                target.write(line)
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            name = statement[0].split()[1]
            if name in (cells if section == "COMPONENTS" else nets):
                dropped[section] += 1
            else:
                target.writelines(statement)
            statement = []

    if dropped != {"COMPONENTS": len(cells), "NETS": len(nets)}:
        log(f"cannot run: dropped {dropped['COMPONENTS']} of {len(cells)} cells and {dropped['NETS']} of "
            f"{len(nets)} nets of spare_i{island}")
        return 2
    log(f"removed spare_i{island} ({len(cells)} cells, nets {', '.join(sorted(nets))}), the only spare flip-flop "
        f"island within {options.reach:g} um of {alone} registers ({outside} were out of reach already), "
        f"into {options.target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
