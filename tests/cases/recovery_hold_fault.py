#!/usr/bin/env python3
"""Leakage recovery test case: fast launching flip-flops

Copies a recovered DEF with the launching flip-flops of its worst hold paths
at FF swapped to SLVT, as listed by the recovery's fresh hold checks
(check_final_ff_func.log and check_final_ff_shift.log). Nothing else moves:
the capture flip-flops, the clock tree and every wire stay as they were.

The swap takes at least the least clock-to-output gain of the kit's FF
Liberty off each path's arrival, over every slew and load in the table
(9.25 ps from RVT and 3.41 ps from LVT for SDFHx1). Its sharper output slew
can give some of that back through the capture's hold time, which the
allowance below bounds, and its clock pin, 0.04 fF larger, only delays its
own launch. The case is made only where the worst path must then fall under
the check's floor.
"""
import argparse
import os
import re
import sys

# Hold time in ps that the sharper data slew can give back. At loads up to 5.76 fF the SDFHx1 output is at most
# 7.7 ps sharper in SLVT than in RVT at FF, and the kit's SI and D hold tables move by at most 0.57 ps per ps of data
# slew from 5 to 40 ps, 4.39 ps in all.
ALLOWANCE = 4.4


def block(text, start):
    """Return the braced block that opens at or after start."""
    first = text.index("{", start)
    depth = 0
    for at in range(first, len(text)):
        if text[at] == "{":
            depth += 1
        elif text[at] == "}":
            depth -= 1
            if depth == 0:
                return text[first:at + 1]
    raise ValueError("unbalanced braces")


def clock_to_output(library, master, pin):
    """Return the cell_rise and cell_fall tables from CLK to a pin, flattened."""
    text = open(library).read()
    cell = block(text, text.index(f"cell ({master})"))
    found = {}
    pin_block = block(cell, cell.index(f"pin ({pin})"))
    for match in re.finditer(r"timing \(\) \{", pin_block):
        timing = block(pin_block, match.start())
        if 'related_pin : "CLK"' not in timing or "rising_edge" not in timing:
            continue
        for kind in ("cell_rise", "cell_fall"):
            table = block(timing, timing.index(kind))
            values = table[table.index("values"):]
            found[kind] = [float(value) for row in re.findall(r'"([^"]+)"', values) for value in row.split(",")]
    if set(found) != {"cell_rise", "cell_fall"}:
        raise ValueError(f"{master} has no CLK to {pin} tables in {library}")
    return found


def least_gain(master, pin, faster):
    """Return the least clock-to-output gain in ps at FF of swapping master to faster."""
    folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    flavours = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
    tables = []
    for name in (master, faster):
        flavour = flavours[name.rsplit("_", 1)[1]]
        tables.append(clock_to_output(f"{folder}/asap7sc7p5t_SEQ_{flavour}_FF_nldm_220123.lib", name, pin))
    gains = []
    for kind in ("cell_rise", "cell_fall"):
        slow, fast = tables[0][kind], tables[1][kind]
        if len(slow) != len(fast):
            raise ValueError(f"{master} and {faster} tables differ in size")
        gains += [a - b for a, b in zip(slow, fast)]
    return min(gains)


def main():
    parser = argparse.ArgumentParser(description="Copy a recovered DEF with the launching flip-flops of its worst "
                                     "hold paths at FF swapped to SLVT.")
    parser.add_argument("source", help="recovered DEF")
    parser.add_argument("target", help="DEF to write")
    parser.add_argument("logs", nargs="+", help="logs of the recovery's fresh hold checks at FF")
    parser.add_argument("--floor", type=float, default=2.0, help="hold the check requires, in ps")
    options = parser.parse_args()

    # Read the worst hold paths
    paths = []
    for log in options.logs:
        with open(log) as text:
            for line in text:
                match = re.match(r"check: hold_path (\S+) (\S+) (\S+)$", line.strip())
                if match:
                    paths.append((float(match.group(1)), match.group(2), match.group(3)))
    if not paths:
        print(f"recovery_hold_fault: no hold path listed in {' '.join(options.logs)}", file=sys.stderr)
        return 2
    paths.sort()
    print(f"recovery_hold_fault: {len(paths)} hold paths read, the worst {paths[0][0]:.2f} ps "
          f"from {paths[0][1]} to {paths[0][2]}")

    # Take the launching flip-flops, and leave the worst path's capture flip-flop and the spare cells alone
    capture = paths[0][2].rsplit("/", 1)[0]
    launchers = {}
    for slack, start, end in paths:
        if "/" not in start:
            continue
        name, pin = start.rsplit("/", 1)
        if name == capture or name.startswith("spare_"):
            continue
        launchers.setdefault(name, (slack, pin))

    # Swap them in the components
    swapped = {}
    section = None
    with open(options.source) as source, open(options.target, "w") as target:
        for line in source:
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                section = "COMPONENTS"
            elif words[:2] == ["END", "COMPONENTS"]:
                section = None
            if section == "COMPONENTS" and words[:1] == ["-"] and len(words) > 2:
                name = words[1].replace("\\", "")
                match = re.fullmatch(r"((?:SDF|DFF)\w+_ASAP7_75t_)(R|L)", words[2])
                if name in launchers and match:
                    faster = match.group(1) + "SL"
                    swapped[name] = (words[2], faster)
                    line = line.replace(f" {words[2]} ", f" {faster} ", 1)
            target.write(line)

    # Show that some path must fail: the one whose launch gains the most against its slack
    for name, (master, faster) in swapped.items():
        print(f"recovery_hold_fault: {name} {master} to {faster}")
    bounds = []
    for slack, start, end in paths:
        if "/" not in start:
            continue
        name, pin = start.rsplit("/", 1)
        if name in swapped:
            gain = least_gain(swapped[name][0], pin, swapped[name][1])
            bounds.append((slack - gain + ALLOWANCE, slack, gain, start, end))
    if not bounds:
        print("recovery_hold_fault: no launching flip-flop of the listed paths can be made faster", file=sys.stderr)
        return 2
    bound, slack, gain, start, end = min(bounds)
    print(f"recovery_hold_fault: {len(swapped)} flip-flops swapped in {options.target}; the launch of {start} is "
          f"at least {gain:.2f} ps faster at FF, so the hold to {end} falls from {slack:.2f} ps to at most {bound:.2f} ps")
    if bound >= options.floor:
        print(f"recovery_hold_fault: that is not under {options.floor} ps, so the case would not fail",
              file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
