#!/usr/bin/env python3
"""Report of the metal fix: spare cells used, new wiring, reach; and the scan chain list with the new flip-flops."""

import argparse
import math
import re
import sys


def fail(text):
    print(f"metal_fix_report: error: {text}", flush=True)
    sys.exit(2)


def placements(path):
    places = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|LOCKED|FIRM) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    places[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)) / 1000,
                                                                 int(match.group(4)) / 1000)
    if not places:
        fail(f"{path}: no placed components")
    return places


def table(path, header):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != header:
        fail(f"{path}: unexpected header")
    return [line.split("\t") for line in lines[1:] if line]


def chains(path_in, path_out, after, inserted):
    """Insert the new flip-flops into the chain list after a register; each SDFHx1 inverts."""
    with open(path_in) as handle:
        lines = handle.read().splitlines()
    if lines[0].split("\t") != ["chain", "clock", "position", "name", "inverted"]:
        fail(f"{path_in}: unexpected header")
    rows = [line.split("\t") for line in lines[1:]]
    found = [index for index, row in enumerate(rows) if row[3] == after]
    if len(found) != 1:
        fail(f"{after} is in {len(found)} chain rows")
    index = found[0]
    chain, clock, _, _, inverted = rows[index]
    added = []
    parity = int(inverted)
    for name in inserted:
        parity ^= 1
        added.append([chain, clock, "", name, str(parity)])
    rows[index + 1:index + 1] = added
    position = 0
    for row in rows:
        if row[0] != chain:
            continue
        if row[2] != "end":
            row[2] = str(position)
            position += 1
    with open(path_out, "w") as handle:
        handle.write("\n".join(["\t".join(["chain", "clock", "position", "name", "inverted"])] +
                               ["\t".join(row) for row in rows]) + "\n")
    return chain, int(rows[index][2])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--wires", required=True)
    parser.add_argument("--changes", required=True)
    parser.add_argument("--cuts", required=True)
    parser.add_argument("--changed-registers", nargs="+", required=True)
    parser.add_argument("--reach", type=float, required=True)
    parser.add_argument("--chains-in", required=True)
    parser.add_argument("--chains-out", required=True)
    parser.add_argument("--chain-after", required=True)
    parser.add_argument("--chain-insert", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    places = placements(args.def_file)
    spares = table(args.spares, ["instance", "master", "x_um", "y_um"])
    wires = table(args.wires, ["net", "statements_added", "vias_added", "length_um", "M2_um", "M3_um", "M4_um", "M5_um",
                               "pins", "connected"])
    changes = table(args.changes, ["change", "net", "instance", "pin"])
    cuts = table(args.cuts, ["net", "instance", "pin", "statements_before", "statements_removed", "pins_to_join_again"])
    report = []
    say = report.append

    # Cells and islands
    islands = sorted({re.match(r"(spare_i\d+)_", row[0]).group(1) for row in spares})
    say(f"spare cells used: {len(spares)}, from islands {', '.join(islands)}")
    for name, master, x, y in spares:
        say(f"  {name:<18} {master:<22} at ({x}, {y}) um")
    flops = [row[0] for row in spares if row[1].startswith("SDF")]
    say(f"flip-flops: {len(flops)}, gates: {len(spares) - len(flops)}")

    # Wiring
    created = {row[1] for row in changes if row[0] == "create"}
    say("")
    say("net                          kind      new wire um   M2     M3     M4     M5   vias  pins  connected")
    total = 0.0
    for net, added, vias, length, m2, m3, m4, m5, pins, ok in wires:
        kind = "new" if net in created else "changed"
        total += float(length)
        say(f"{net:<28} {kind:<8} {float(length):>11.3f} {float(m2):>6.2f} {float(m3):>6.2f} {float(m4):>6.2f} "
            f"{float(m5):>6.2f} {vias:>5} {pins:>5}  {ok}")
        if ok != "yes":
            fail(f"net {net} is not connected")
    used = [layer for index, layer in enumerate(("M2", "M3", "M4", "M5"))
            if any(float(row[4 + index]) > 0 for row in wires)]
    say(f"new wiring: {total:.3f} um on {len(wires)} nets, on {', '.join(used)}")
    say("")
    say("pins cut from their nets:")
    by_net = {}
    for net, instance, pin, before, removed, rejoin in cuts:
        by_net.setdefault(net, [before, removed, rejoin, []])[3].append(f"{instance}/{pin}")
    for net, (before, removed, rejoin, pins) in by_net.items():
        say(f"  {net}: {len(pins)} pins ({', '.join(pins[:4])}{' and more' if len(pins) > 4 else ''}); "
            f"{removed} of {before} wiring statements removed, {rejoin} pins left to the router, new ones included")

    # Reach from each changed register to the spares used
    say("")
    worst = 0.0
    for register in args.changed_registers:
        if register not in places:
            fail(f"register {register} is not placed")
        _, rx, ry = places[register]
        farthest = max(math.hypot(float(x) - rx, float(y) - ry) for _, _, x, y in spares)
        worst = max(worst, farthest)
        say(f"farthest used spare from {register}: {farthest:.2f} um")
    verdict = "within" if worst <= args.reach else "BEYOND"
    say(f"largest distance from a changed register to a used spare: {worst:.2f} um, {verdict} the planned reach of "
        f"{args.reach} um")

    # Scan chain list
    chain, position = chains(args.chains_in, args.chains_out, args.chain_after, args.chain_insert)
    say(f"scan chain {chain}: {' and '.join(args.chain_insert)} follow {args.chain_after} (position {position})")

    with open(args.out, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report), flush=True)
    if worst > args.reach:
        sys.exit(1)


if __name__ == "__main__":
    main()
