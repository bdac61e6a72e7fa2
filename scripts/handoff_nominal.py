#!/usr/bin/env python3
"""Nominal timing view against the block."""

import argparse
import os
import re
import shlex
import subprocess
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_handoff as handoff  # noqa: E402
from check_handoff import ARCS, CannotRun  # noqa: E402

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
WRITER = os.path.normpath(os.path.join(SCRIPTS, "..", "flow", "handoff.tcl"))
SESSION_THREADS = 2
SESSION_SECONDS = 1800
DERATE_LINE = re.compile(r"^\s*set_timing_derate\s")
DESIGN_DERATE = re.compile(r"^\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s*$")
GROUPS = {"hold": ("hold",), "setup": ("setup",), "clock to output": ("late", "early")}


def progress(text):
    print(f"handoff_nominal: {text}", flush=True)


def nominal_sdc(args):
    """Write the constraints without any derate, and return their path and the design-wide derate (early, late)."""
    lines = handoff.read_text(args.sdc).split("\n")
    derate = {}
    for line in lines:
        match = DESIGN_DERATE.match(line)
        if match:
            derate[match.group(1)] = float(match.group(2))
    if set(derate) != {"early", "late"}:
        raise CannotRun(f"{args.sdc} has no design-wide early and late set_timing_derate to take out")
    kept = [line for line in lines if not DERATE_LINE.match(line)]
    path = os.path.join(args.work, "nominal.sdc")
    with open(path, "w") as handle:
        handle.write("\n".join(kept))
    progress(f"took {len(lines) - len(kept)} set_timing_derate lines out of {args.sdc} into {path}")
    return path, (derate["early"], derate["late"])


def start_writer(args, corner, spef, libraries, sdc):
    """Start the view writer on the derate-free constraints, in the background."""
    for path in [args.def_file, spef, WRITER] + libraries.split() + args.layout_lefs.split():
        if not os.path.isfile(path):
            raise CannotRun(f"cannot read {path}")
    output = os.path.join(args.work, f"{args.cell}_{corner}.lib")
    if os.path.exists(output):
        os.remove(output)
    environment = dict(os.environ)
    environment.update({
        "HANDOFF_VIEW": "liberty",
        "HANDOFF_CORNER": corner,
        "HANDOFF_LIBS": libraries,
        "HANDOFF_SDC": sdc,
        "HANDOFF_SPEF": spef,
        "HANDOFF_OUTPUT": output,
        "HANDOFF_DEF": args.def_file,
        "HANDOFF_LEFS": args.layout_lefs,
        "HANDOFF_CELL": args.cell,
        "HANDOFF_WORK": os.path.join(args.work, "writer"),
    })
    command = shlex.split(args.layout_tool) + ["-threads", str(SESSION_THREADS), "-exit", WRITER]
    log = open(os.path.join(args.work, f"writer_{corner}.log"), "w")
    progress(f"{corner}: writing the nominal view, log in {log.name}")
    try:
        process = subprocess.Popen(command, env=environment, stdout=log, stderr=subprocess.STDOUT, text=True)
    except OSError as error:
        log.close()
        raise CannotRun(f"cannot start the layout tool '{args.layout_tool}': {error.strerror}")
    return process, log, output


def finish_writer(corner, process, log, output):
    try:
        process.wait(timeout=SESSION_SECONDS)
    except subprocess.TimeoutExpired:
        process.kill()
        process.wait()
        raise CannotRun(f"the {corner} view writer took over {SESSION_SECONDS} s")
    log.close()
    text = handoff.read_text(log.name)
    tail = "\n".join(text.strip().splitlines()[-5:])
    if process.returncode != 0 or not os.path.isfile(output) or "handoff: wrote" not in text:
        raise CannotRun(f"the {corner} view writer failed with exit status {process.returncode}:\n{tail}")

    # Make sure the writer left the clock-to-output arcs unscaled
    scaled = re.search(r"derated (\d+) pairs of delay arcs by (\S+) early and (\S+) late", text)
    if not scaled or float(scaled.group(2)) != 1.0 or float(scaled.group(3)) != 1.0:
        raise CannotRun(f"the {corner} view writer scaled its delay arcs:\n{tail}")
    progress(f"{corner}: wrote {output} with {scaled.group(1)} pairs of delay arcs left nominal")


def view_arcs(args, corner, path, periods, derate):
    """Time the port arcs of one view in sta, with the given derate on the instance."""
    environment = handoff.arc_environment(args, "view", corner)
    environment.update({
        "HANDOFF_ARCS_LIBERTY": path,
        "HANDOFF_ARCS_CELL": args.cell,
        "HANDOFF_ARCS_PERIODS": " ".join(f"{clock} {period}" for clock, period in periods.items()),
        "HANDOFF_ARCS_DERATE": " ".join(str(factor) for factor in derate),
    })
    script = os.path.join(SCRIPTS, "handoff_arcs.tcl")
    run = subprocess.run(handoff.PROBE_TOOLS["sta"] + [script], env=environment, capture_output=True, text=True,
                         timeout=SESSION_SECONDS)
    output = run.stdout + run.stderr
    with open(os.path.join(args.work, f"arcs_{corner}_view.log"), "w") as log:
        log.write(output)
    if run.returncode != 0:
        tail = "\n".join(output.strip().splitlines()[-5:])
        raise CannotRun(f"sta could not time the {corner} nominal view {path}:\n{tail}")
    return handoff.parse_arcs(output, f"the {corner} nominal view")[0]


def compare(corner, block, view, rows):
    """Print each arc and return {group: (optimism, arc)} of the most optimistic arc of each group."""
    progress(f"{corner} port arcs in ps, nominal view derated at the top against the block (+ is optimistic):")
    worst = {}
    for clock, port in ARCS:
        for kind in ("late", "early", "setup", "hold"):
            key = (clock, port, kind)
            if key not in block:
                continue
            if block[key] is None and view[key] is None:
                progress(f"{corner} {kind} arc of {port} from {clock} is unconstrained on both sides")
                continue
            if block[key] is None or view[key] is None:
                raise CannotRun(f"{corner} {kind} arc of {port} from {clock}: block {block[key]}, view {view[key]}")
            difference = view[key] - block[key]
            optimism = difference if kind == "early" else -difference
            group = next(name for name, kinds in GROUPS.items() if kind in kinds)
            if group not in worst or optimism > worst[group][0]:
                worst[group] = (optimism, f"{port} {kind}")
            rows.append((corner, clock, port, kind, block[key], view[key], optimism))
            print(f"  {corner} {clock:8s} {port:14s} {kind:6s} block {block[key]:9.2f}  "
                  f"view {view[key]:9.2f}  {optimism:+7.2f}", flush=True)
    for group in GROUPS:
        if group not in worst:
            raise CannotRun(f"{corner}: no {group} arc was timed on both sides")
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="layout DEF the views are written from")
    parser.add_argument("--sdc", required=True, help="the block's constraints")
    parser.add_argument("--layout-lefs", required=True, help="technology, cell and memory LEFs")
    parser.add_argument("--slow-spef", required=True, help="parasitics of the slow view")
    parser.add_argument("--fast-spef", required=True, help="parasitics of the fast view")
    parser.add_argument("--slow-libs", required=True, help="slow corner's cell and memory Liberty files")
    parser.add_argument("--fast-libs", required=True, help="fast corner's cell and memory Liberty files")
    parser.add_argument("--layout-tool", required=True, help="command of the layout tool that writes the views")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    corners = (("SS", args.slow_spef, args.slow_libs), ("FF", args.fast_spef, args.fast_libs))
    sessions = []
    rows = []
    summary = {}
    try:
        os.makedirs(args.work, exist_ok=True)
        sdc, derate = nominal_sdc(args)

        # Write both nominal views, then time the block at both corners, two threads a session
        writers = {}
        for corner, spef, libraries in corners:
            writers[corner] = start_writer(args, corner, spef, libraries, sdc)
            sessions.append(writers[corner][:2])
        for corner, _, _ in corners:
            finish_writer(corner, *writers[corner])
        blocks = {}
        for corner, spef, libraries in corners:
            blocks[corner] = handoff.start_block_arcs(args, corner, spef, libraries)
            sessions.append(blocks[corner])

        # Compare each derated nominal view with the block
        progress(f"derating the nominal views by {derate[0]} early and {derate[1]} late at the top")
        for corner, _, _ in corners:
            block, periods = handoff.finish_block_arcs(corner, *blocks[corner])
            view = view_arcs(args, corner, writers[corner][2], periods, derate)
            summary[corner] = compare(corner, block, view, rows)

        # Keep the figures
        table = os.path.join(args.work, "nominal.tsv")
        with open(table, "w") as handle:
            handle.write("corner\tclock\tport\tkind\tblock_ps\tview_ps\toptimism_ps\n")
            for row in rows:
                handle.write("\t".join(f"{value:.3f}" if isinstance(value, float) else value for value in row) + "\n")
    except (CannotRun, subprocess.TimeoutExpired, OSError) as error:
        progress(f"cannot run: {error}")
        return 2
    except Exception:
        traceback.print_exc()
        progress("cannot run: the script failed")
        return 2
    finally:
        for process, log in sessions:
            if process.poll() is None:
                process.kill()
                process.wait()
            log.close()

    # Print the largest optimism of each group
    for corner, worst in summary.items():
        for group, (optimism, arc) in worst.items():
            progress(f"{corner} largest optimism on {group}: {optimism:.2f} ps ({arc})")
    progress(f"{len(rows)} arcs in {table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
