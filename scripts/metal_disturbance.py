#!/usr/bin/env python3
"""Disturbance of the metal fix: endpoint slacks before and after, and the cause of each move over the bound."""

import argparse
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
VIEWS = [("SS", "func"), ("SS", "shift"), ("FF", "func"), ("FF", "shift")]


def fail(text):
    print(f"metal_disturbance: error: {text}", flush=True)
    sys.exit(2)


def say(text):
    print(f"metal_disturbance: {text}", flush=True)


def session(tool, env_extra, log):
    env = dict(os.environ, **env_extra)
    with open(log, "w") as handle:
        result = subprocess.run([tool, "-exit", "-no_splash", "-no_init", "-threads", "2",
                                 str(ROOT / "scripts" / "metal_disturbance.tcl")], env=env, stdout=handle,
                                stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"the timing session failed, see {log}")


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        if handle.readline().rstrip("\n").split("\t") != ["endpoint", "setup_ps", "hold_ps"]:
            fail(f"{path}: unexpected header")
        for line in handle:
            name, setup, hold = line.rstrip("\n").split("\t")
            slacks[name] = (None if setup == "-" else float(setup), None if hold == "-" else float(hold))
    if not slacks:
        fail(f"{path}: no endpoints")
    return slacks


def net_caps(path):
    """Total capacitance in fF of each net of a SPEF."""
    names = {}
    caps = {}
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line.startswith("*") and " " in line.strip() and line[1].isdigit():
                    key, name = line.split(None, 1)
                    names[key] = name.strip().replace("\\", "")
                    continue
                if line.strip():
                    section = None
            if line.startswith("*D_NET "):
                _, key, cap = line.split()
                caps[names.get(key, key)] = float(cap) * 1e3
    if not caps:
        fail(f"no nets in {path}")
    return caps


def worst(slacks, index):
    values = [value[index] for value in slacks.values() if value[index] is not None]
    return min(values)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tool", required=True)
    parser.add_argument("--before-def", required=True)
    parser.add_argument("--before-parasitics", required=True)
    parser.add_argument("--after-def", required=True)
    parser.add_argument("--after-parasitics", required=True)
    parser.add_argument("--changes", required=True)
    parser.add_argument("--wires", required=True)
    parser.add_argument("--bound", type=float, default=1.0)
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # Time both layouts at both corners in both modes, side by side
    jobs = []
    for layout, def_file, parasitics in (("before", args.before_def, args.before_parasitics),
                                         ("after", args.after_def, args.after_parasitics)):
        for corner, mode in VIEWS:
            spef = Path(parasitics) / f"{corner}.spef"
            if not spef.is_file():
                fail(f"no parasitics {spef}")
            out = work / f"{layout}_{corner}_{mode}.tsv"
            jobs.append((layout, corner, mode, out, {"DISTURBANCE_DEF": def_file, "DISTURBANCE_SPEF": str(spef),
                                                     "DISTURBANCE_CORNER": corner, "DISTURBANCE_MODE": mode,
                                                     "DISTURBANCE_OUT": str(out)}))
    say(f"timing {len(jobs)} views")
    for job in jobs:
        job[3].unlink(missing_ok=True)
    with ThreadPoolExecutor(max_workers=4) as pool:
        futures = [pool.submit(session, args.tool, job[4], work / f"{job[0]}_{job[1]}_{job[2]}.log") for job in jobs]
        for future in futures:
            future.result()
    for job in jobs:
        if not job[3].is_file():
            fail(f"no slacks in {job[3]}")

    # The fix's own pins and nets
    fix_instances = set()
    with open(args.changes) as handle:
        handle.readline()
        for line in handle:
            change, net, instance, pin = line.rstrip("\n").split("\t")
            if instance != "-":
                fix_instances.add(instance)
    changed_nets = []
    with open(args.wires) as handle:
        handle.readline()
        for line in handle:
            changed_nets.append(line.split("\t")[0])

    report = []
    report.append(f"{'view':<10}{'setup before':>14}{'setup after':>13}{'hold before':>13}{'hold after':>12}"
                  f"{'moved over ' + str(args.bound) + ' ps':>20}")
    moved = {}
    for corner, mode in VIEWS:
        before = read_slacks(work / f"before_{corner}_{mode}.tsv")
        after = read_slacks(work / f"after_{corner}_{mode}.tsv")
        missing = [name for name in before if name not in after and name.rsplit("/", 1)[0] not in fix_instances]
        if missing:
            fail(f"{len(missing)} endpoints of the base are gone in {corner} {mode}, first {missing[0]}")
        count = 0
        for name, (setup, hold) in after.items():
            instance = name.rsplit("/", 1)[0]
            if instance in fix_instances or name not in before:
                continue
            old_setup, old_hold = before[name]
            for side, new, old in (("setup", setup, old_setup), ("hold", hold, old_hold)):
                if new is None or old is None:
                    if (new is None) != (old is None):
                        moved.setdefault((corner, mode), []).append((name, side, old, new))
                        count += 1
                    continue
                if abs(new - old) > args.bound:
                    moved.setdefault((corner, mode), []).append((name, side, old, new))
                    count += 1
        report.append(f"{corner + ' ' + mode:<10}{worst(before, 0):>14.2f}{worst(after, 0):>13.2f}"
                      f"{worst(before, 1):>13.2f}{worst(after, 1):>12.2f}{count:>20}")

    # The fix's own endpoints, and the hold misses among them, in each view
    report.append("")
    for corner, mode in VIEWS:
        for layout in ("before", "after"):
            log = (work / f"{layout}_{corner}_{mode}.log").read_text()
            line = [text for text in log.splitlines() if "port budget reference" in text]
            report.append(f"{corner} {mode} {layout}: {line[0].split('metal_disturbance: ')[1] if line else 'no reference printed'}")
    report.append("")
    report.append("endpoints on the fix's cells (setup and hold slack in ps):")
    misses = 0
    for corner, mode in VIEWS:
        after = read_slacks(work / f"after_{corner}_{mode}.tsv")
        for name, (setup, hold) in sorted(after.items()):
            if name.rsplit("/", 1)[0] not in fix_instances:
                continue
            setup_text = "-" if setup is None else f"{setup:.2f}"
            hold_text = "-" if hold is None else f"{hold:.2f}"
            if hold is not None and hold < 0:
                misses += 1
            report.append(f"  {corner} {mode:<5} {name}: setup {setup_text}, hold {hold_text}")
    report.append(f"hold misses on the fix's endpoints: {misses}")

    # Nets whose extracted capacitance changed, which a new wire running beside them explains
    cap_change = {}
    for corner in sorted({corner for corner, _ in moved}):
        before_caps = net_caps(Path(args.before_parasitics) / f"{corner}.spef")
        after_caps = net_caps(Path(args.after_parasitics) / f"{corner}.spef")
        cap_change[corner] = {net: after_caps[net] - value for net, value in before_caps.items()
                              if net in after_caps and abs(after_caps[net] - value) > 0.02}

    # Trace each moved endpoint on the fixed layout and name the changed net on its path or clock
    report.append("")
    report.append(f"endpoints outside the fix whose slack moved by more than {args.bound} ps, with the cause:")
    total = 0
    for (corner, mode), rows in moved.items():
        listing = work / f"trace_{corner}_{mode}.txt"
        listing.write_text("\n".join(sorted({row[0] for row in rows})) + "\n")
        out = work / f"trace_{corner}_{mode}.tsv"
        session(args.tool, {"DISTURBANCE_DEF": args.after_def,
                            "DISTURBANCE_SPEF": str(Path(args.after_parasitics) / f"{corner}.spef"),
                            "DISTURBANCE_CORNER": corner, "DISTURBANCE_MODE": mode,
                            "DISTURBANCE_OUT": str(work / f"trace_{corner}_{mode}_slacks.tsv"),
                            "DISTURBANCE_TRACE": str(listing), "DISTURBANCE_TRACE_OUT": str(out)},
                work / f"trace_{corner}_{mode}.log")
        paths = {}
        for line in out.read_text().splitlines():
            name, side, start, nets, clocks = line.split("\t")
            paths[(name, "setup" if side == "max" else "hold")] = (start, nets.split(","), clocks.split(","))
        for name, side, old, new in sorted(rows, key=lambda row: abs((row[3] or 0) - (row[2] or 0)), reverse=True):
            start, nets, clocks = paths.get((name, side), ("?", [], []))
            causes = [f"data through {net}" for net in changed_nets if net in nets]
            causes += [f"clock on {net}" for net in changed_nets if net in clocks]
            if not causes:
                coupled = sorted(((abs(cap_change[corner].get(net.replace("\\", ""), 0)), net) for net in nets + clocks
                                  if net.replace("\\", "") in cap_change[corner]), reverse=True)
                causes = [f"capacitance of {net} changed by {cap_change[corner][net.replace(chr(92), '')]:+.2f} fF"
                          for _, net in coupled[:2]]
            if not causes and "/" not in name:
                causes = ["a port budget, which counts from the register nearest the mean clock arrival (see the "
                          "reference pins above)"]
            cause = "; ".join(causes) if causes else "no changed net or capacitance on its path or clock"
            old_text = "-" if old is None else f"{old:.2f}"
            new_text = "-" if new is None else f"{new:.2f}"
            report.append(f"  {corner} {mode} {side:<5} {name}: {old_text} -> {new_text} ps, from {start}; {cause}")
            total += 1
    if not total:
        report.append("  none")
    Path(args.out).write_text("\n".join(report) + "\n")
    print("\n".join(report), flush=True)


if __name__ == "__main__":
    main()
