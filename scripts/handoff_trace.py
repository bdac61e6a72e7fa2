#!/usr/bin/env python3
"""Port arcs of the hand-off views traced arc by arc on both timers."""

import argparse
import os
import shlex
import subprocess
import sys
import time
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_handoff as handoff  # noqa: E402
from check_handoff import ARCS, ARC_LOAD, ARC_TRANSITION, CannotRun  # noqa: E402

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "handoff_trace.tcl")
SESSION_SECONDS = 1800
PARALLEL_SESSIONS = 2
KINDS = ("late", "early", "setup", "hold")

# A session in the check's settings must give the check's own figure, and the writer's session the view's setup
# and hold times, which the check reads at index points of tables rounded to 0.01 ps. On late paths the writer
# takes the wire from an input port to its first pin about as the check's timer does, up to 1.9 ps shorter than
# its own timer (csr_req in run r10), so a setup time is compared with the writer's trace less that gap. That
# model of the port's wire is not exact: on the layout of release 1.2 the slow setup time of in_valid lay
# 0.08 ps from it, so setup times get a wider tolerance.
FIGURE_TOLERANCE = 0.01
VIEW_TOLERANCE = {"setup": 0.1, "hold": 0.02}

# Steps that differ by less than this are left out of the printed tables (ps)
STEP_SHOWN = 0.005


def progress(text):
    print(f"handoff_trace: {text}", flush=True)


def sessions_of(args):
    """(name, settings, command) of each session: the writer's settings in the layout tool, the check's in both."""
    layout_tool = shlex.split(args.layout_tool)
    return [
        ("writer", "writer", layout_tool),
        ("layout", "check", layout_tool),
        ("block", "check", ["openroad"]),
    ]


def start_session(args, corner, name, settings, tool, spef, libraries, ports):
    for path in [args.def_file, args.sdc, spef, SCRIPT] + libraries.split() + args.layout_lefs.split():
        if not os.path.isfile(path):
            raise CannotRun(f"cannot read {path}")
    arcs = [(clock, port) for clock, port in ARCS if port in ports]
    environment = dict(os.environ)
    environment.update({
        "TRACE_LABEL": f"{corner} {name}",
        "TRACE_SETTINGS": settings,
        "TRACE_LIBS": libraries,
        "TRACE_LEFS": args.layout_lefs,
        "TRACE_DEF": args.def_file,
        "TRACE_SPEF": spef,
        "TRACE_SDC": args.sdc,
        "TRACE_ARCS": " ".join(f"{clock} {port}" for clock, port in arcs),
        "TRACE_TRANSITION": str(ARC_TRANSITION),
        "TRACE_LOAD": str(ARC_LOAD),
        "TRACE_WORK": os.path.join(args.work, f"{corner}_{name}"),
    })
    command = tool + ["-no_init", "-no_splash", "-threads", "1", "-exit", SCRIPT]
    log = open(os.path.join(args.work, f"{corner}_{name}.log"), "w")
    progress(f"{corner}: {name} session in {tool[0]} with the {settings}'s settings, log in {log.name}")
    try:
        process = subprocess.Popen(command, env=environment, stdout=log, stderr=subprocess.STDOUT, text=True)
    except OSError as error:
        log.close()
        raise CannotRun(f"cannot start {tool[0]}: {error.strerror}")
    return process, log


def parse_session(path, label, ports):
    """{arc key: arc} with the figure, traced value, ends, points and terms of each arc, and {clock: period}."""
    text = handoff.read_text(path)
    arcs = {}
    periods = {}
    for line in text.splitlines():
        fields = line.split("\t")
        if line.startswith("period "):
            words = line.split()
            periods[words[1]] = words[2]
        elif fields[0] == "arc" and len(fields) == 8:
            _, clock, port, kind, figure, value, start, endpoint = fields
            arc = arcs.setdefault((clock, port, kind), {"points": [], "terms": {}})
            try:
                arc.update(figure=None if figure == "none" else float(figure),
                           value=None if value == "none" else float(value), start=start, endpoint=endpoint)
            except ValueError:
                raise CannotRun(f"{label}: unparsed line '{line}'")
        elif fields[0] == "point" and len(fields) == 15:
            clock, port, kind = fields[1].split()
            names = ("part", "pin", "rf", "cell", "slew_in", "slew", "load", "delay", "time", "cond", "edge",
                     "table", "shared")
            point = dict(zip(names, fields[2:]))
            try:
                for name in ("slew_in", "slew", "load", "delay", "time", "edge", "table"):
                    point[name] = None if point[name] == "-" else float(point[name])
            except ValueError:
                raise CannotRun(f"{label}: unparsed line '{line}'")
            arcs.setdefault((clock, port, kind), {"points": [], "terms": {}})["points"].append(point)
        elif fields[0] == "term" and len(fields) in (4, 6):
            clock, port, kind = fields[1].split()
            try:
                term = [float(fields[3])] + fields[4:]
            except ValueError:
                raise CannotRun(f"{label}: unparsed line '{line}'")
            arcs.setdefault((clock, port, kind), {"points": [], "terms": {}})["terms"][fields[2]] = term
        elif fields[0] in ("arc", "point", "term"):
            raise CannotRun(f"{label}: unparsed line '{line}'")
    found = [key for key, arc in arcs.items() if "figure" in arc]
    expected = 2 * len([port for _, port in ARCS if port in ports])
    if len(found) != expected or len(found) != len(arcs):
        tail = "\n".join(text.strip().splitlines()[-5:])
        raise CannotRun(f"{label} traced {len(found)} of {expected} arcs:\n{tail}")
    return arcs, periods


def run_sessions(args, corners, ports):
    """Run every session, at most PARALLEL_SESSIONS at once, and return {(corner, name): (arcs, periods)}."""
    queue = [(corner, name, settings, tool, spef, libraries)
             for corner, _, spef, libraries in corners for name, settings, tool in sessions_of(args)]
    running = []
    results = {}
    try:
        while queue or running:
            while queue and len(running) < PARALLEL_SESSIONS:
                corner, name, settings, tool, spef, libraries = queue.pop(0)
                process, log = start_session(args, corner, name, settings, tool, spef, libraries, ports)
                running.append((corner, name, process, log, time.monotonic()))
            time.sleep(2)
            for entry in list(running):
                corner, name, process, log, started = entry
                if process.poll() is None:
                    if time.monotonic() - started > SESSION_SECONDS:
                        raise CannotRun(f"the {corner} {name} session took over {SESSION_SECONDS} s")
                    continue
                running.remove(entry)
                log.close()
                label = f"the {corner} {name} session"
                if process.returncode != 0:
                    tail = "\n".join(handoff.read_text(log.name).strip().splitlines()[-5:])
                    raise CannotRun(f"{label} failed with exit status {process.returncode}:\n{tail}")
                results[corner, name] = parse_session(log.name, label, ports)
                progress(f"{corner}: {name} session done in {time.monotonic() - started:.0f} s")
    finally:
        for _, _, process, log, _ in running:
            if process.poll() is None:
                process.kill()
                process.wait()
            log.close()
    return results


def parts(arc):
    """Clock and data path delays of an arc and its check margin (ps)."""
    points = {part: [point for point in arc["points"] if point["part"] == part]
              for part in ("launch", "data", "capture")}
    totals = {}
    if points["launch"] and points["data"]:
        totals["launch clock to data start"] = points["data"][0]["time"] - points["launch"][0]["time"]
    if points["data"]:
        totals["data"] = points["data"][-1]["time"] - points["data"][0]["time"]
    if points["capture"]:
        totals["capture clock"] = points["capture"][-1]["time"] - points["capture"][0]["time"]
    for name, term in arc["terms"].items():
        if name.startswith("library") or name == "clock reconvergence pessimism":
            totals[name] = term[0]
    return totals


def port_wire(arc):
    """Delay of the wire from an input port to its first pin (ps)."""
    data = [point for point in arc["points"] if point["part"] == "data"]
    if len(data) < 2 or data[0]["cell"] != "port" or data[1]["cell"] != "wire":
        raise CannotRun(f"the path to {arc['endpoint']} does not start at a port and its wire")
    return data[1]["delay"]


def step_rows(writer, block):
    """Aligned rows of two traced paths: (key, writer point or None, block point or None)."""
    keyed = {}
    order = []
    for side, arc in (("writer", writer), ("block", block)):
        for point in arc["points"]:
            key = (point["part"], point["pin"], point["rf"])
            if key not in keyed:
                keyed[key] = {}
                order.append(key)
            keyed[key][side] = point
    return [(key, keyed[key].get("writer"), keyed[key].get("block")) for key in order]


def number(value, digits=2):
    return "-" if value is None else f"{value:.{digits}f}"


def off_table(point):
    """How far the timer's arc delay lies from its Liberty table, before any derate (ps)."""
    if point is None or point["edge"] is None or point["table"] is None:
        return None
    return point["edge"] - point["table"]


def arc_table(corner, key, arcs, full):
    """Lines of one arc's trace, writer against block, with every step or only those that differ."""
    clock, port, kind = key
    writer = arcs["writer"][key]
    block = arcs["block"][key]
    lines = [f"{corner} {kind} arc of {port} from {clock}: writer's trace {number(writer['value'], 3)} ps to "
             f"{writer['endpoint']}, check's {number(block['value'], 3)} ps to {block['endpoint']}"]
    lines.append(f"  {'part':8s} {'pin':40s} {'rf':4s} {'cell':22s} {'Liberty arc':36s} "
                 f"{'slew in':>15s} {'load fF':>7s} {'writer':>9s} {'check':>9s} {'diff':>7s} "
                 f"{'off table':>13s}  shared")
    for (part, pin, rf), left, right in step_rows(writer, block):
        if left and right:
            difference = left["delay"] - right["delay"]
            if not full and abs(difference) < STEP_SHOWN:
                continue
            difference = f"{difference:+7.3f}"
        elif not full:
            continue
        else:
            difference = f"{'-':>7s}"
        point = left or right
        condition = point["cond"] if point["cond"] != "-" else ""
        if left and right and left["cond"] != right["cond"]:
            condition = f"{left['cond']} / {right['cond']}"
        slews = f"{number(left and left['slew_in'])}/{number(right and right['slew_in'])}"
        offsets = "-"
        if point["cell"] not in ("wire", "port"):
            offsets = f"{number(off_table(left))}/{number(off_table(right))}"
        lines.append(f"  {part:8s} {pin:40s} {rf:4s} {point['cell']:22s} {condition:36s} {slews:>15s} "
                     f"{number(point['load'], 3):>7s} {number(left and left['delay'], 3):>9s} "
                     f"{number(right and right['delay'], 3):>9s} {difference} {offsets:>13s}  {point['shared']}")
    totals = (parts(writer), parts(block))
    for name in totals[0]:
        if name not in totals[1]:
            continue
        condition = slews = ""
        if name.startswith("library"):
            terms = (writer["terms"][name], block["terms"][name])
            condition = terms[0][1] if terms[0][1] == terms[1][1] else f"{terms[0][1]} / {terms[1][1]}"
            ends = [[point for point in arc["points"] if point["part"] == "data"][-1] for arc in (writer, block)]
            slews = f"{number(ends[0]['slew'])}/{number(ends[1]['slew'])}"
        lines.append(f"  {'total':8s} {name:40s} {'':4s} {'':22s} {condition:36s} {slews:>15s} {'':>7s} "
                     f"{totals[0][name]:9.3f} {totals[1][name]:9.3f} {totals[0][name] - totals[1][name]:+7.3f}")
    return lines


def largest_step(corner, key, arcs):
    """One line naming the step where the two timers differ most, with its Liberty arc and table offsets."""
    rows = [(left["delay"] - right["delay"], left, right) for _, left, right in
            step_rows(arcs["writer"][key], arcs["block"][key]) if left and right]
    if not rows:
        return f"{corner} {key[2]} arc of {key[1]}: the two traces share no step"
    difference, left, right = max(rows, key=lambda row: abs(row[0]))
    text = (f"{corner} {key[2]} arc of {key[1]}: largest step {left['pin']} {left['rf']} ({left['cell']}"
            f"{', ' + left['cond'] if left['cond'] != '-' else ''}), writer {left['delay']:.2f} ps, "
            f"check {right['delay']:.2f} ps, {difference:+.2f} ps")
    if left["cell"] not in ("wire", "port"):
        text += (f"; off its table by {number(off_table(left))} and {number(off_table(right))} ps"
                 f"{', other inputs on the same startpoint: ' + left['shared'] if left['shared'] != '-' else ''}")
    return text


def pessimism(kind, difference):
    return -difference if kind == "early" else difference


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="layout DEF the views were written from")
    parser.add_argument("--sdc", required=True, help="the block's constraints")
    parser.add_argument("--layout-lefs", required=True, help="technology, cell and memory LEFs")
    parser.add_argument("--slow", required=True, help="slow corner's view")
    parser.add_argument("--fast", required=True, help="fast corner's view")
    parser.add_argument("--slow-spef", required=True, help="parasitics the slow view was written with")
    parser.add_argument("--fast-spef", required=True, help="parasitics the fast view was written with")
    parser.add_argument("--slow-libs", required=True, help="slow corner's cell and memory Liberty files")
    parser.add_argument("--fast-libs", required=True, help="fast corner's cell and memory Liberty files")
    parser.add_argument("--layout-tool", required=True, help="command of the layout tool that writes the views")
    parser.add_argument("--ports", default="", help="ports to trace, all of the check's by default")
    parser.add_argument("--detail", type=float, default=1.0,
                        help="print the steps of arcs where view and block differ by this much (ps)")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    ports = args.ports.split() or [port for _, port in ARCS]
    unknown = sorted(set(ports) - {port for _, port in ARCS})
    if unknown:
        progress(f"cannot run: {' '.join(unknown)} not among the check's port arcs")
        return 2
    corners = (("slow", args.slow, args.slow_spef, args.slow_libs), ("fast", args.fast, args.fast_spef, args.fast_libs))
    failures = []
    rows = []
    try:
        os.makedirs(args.work, exist_ok=True)
        if not os.path.isfile(args.slow) or not os.path.isfile(args.fast):
            raise CannotRun(f"cannot read the views {args.slow} and {args.fast}")
        results = run_sessions(args, corners, ports)

        for corner, view_path, _, _ in corners:
            arcs = {name: results[corner, name][0] for name, _, _ in sessions_of(args)}
            progress(f"{corner}: timing the view {view_path} in sta as the check does")
            view = handoff.view_arcs(args, corner, view_path, results[corner, "block"][1])

            # Each arc on all sides, then the steps of those that differ
            progress(f"{corner} port arcs in ps, + where the view is pessimistic. table: view against the writer's "
                     f"trace, settings: the writer's against the check's in the layout tool, timer: the layout tool "
                     f"against the check's timer in the check's settings")
            print(f"  {'clock':8s} {'port':14s} {'kind':6s} {'view':>9s} {'writer':>9s} {'layout':>9s} {'check':>9s}"
                  f" {'view-check':>10s} {'table':>7s} {'settings':>8s} {'timer':>7s}")
            detailed = []
            report = []
            for clock, port in ARCS:
                if port not in ports:
                    continue
                for kind in KINDS:
                    key = (clock, port, kind)
                    if key not in arcs["block"]:
                        continue
                    values = [view.get(key)] + [arcs[name][key]["value"] for name in ("writer", "layout", "block")]
                    figures = [arcs[name][key]["figure"] for name in ("layout", "block")]
                    if any(value is None for value in values):
                        if any(value is not None for value in values):
                            failures.append(f"{corner} {kind} arc of {port}: constrained on some sides only, {values}")
                        continue
                    view_value, writer, layout, block = values

                    # The traces must stand for the figures they explain
                    for name, value, figure in (("layout", layout, figures[0]), ("block", block, figures[1])):
                        if abs(value - figure) > FIGURE_TOLERANCE:
                            failures.append(f"{corner} {kind} arc of {port}: the {name} trace sums to {value:.3f} ps, "
                                            f"its own timer's figure is {figure:.3f} ps")
                    gap = 0.0
                    if kind == "setup":
                        gap = port_wire(arcs["writer"][key]) - port_wire(arcs["block"][key])
                    if kind in ("setup", "hold") and abs(writer - gap - view_value) > VIEW_TOLERANCE[kind]:
                        wire = f" with {gap:.3f} ps more on the port's wire than the check's" if gap else ""
                        failures.append(f"{corner} {kind} arc of {port}: the writer's trace gives {writer:.3f} ps"
                                        f"{wire}, the view {view_value:.3f} ps")

                    columns = (view_value - block, view_value - writer, writer - layout, layout - block)
                    print(f"  {clock:8s} {port:14s} {kind:6s} {view_value:9.2f} {writer:9.2f} {layout:9.2f}"
                          f" {block:9.2f}"
                          f" {pessimism(kind, columns[0]):+10.2f} {pessimism(kind, columns[1]):+7.2f}"
                          f" {pessimism(kind, columns[2]):+8.2f} {pessimism(kind, columns[3]):+7.2f}", flush=True)
                    rows.append((corner, clock, port, kind, view_value, writer, layout, block,
                                 arcs["writer"][key]["endpoint"], arcs["block"][key]["endpoint"]))
                    report += arc_table(corner, key, arcs, True) + [""]
                    if abs(columns[0]) >= args.detail:
                        detailed.append(key)

            for key in detailed:
                print("\n".join(arc_table(corner, key, arcs, False)), flush=True)
                progress(largest_step(corner, key, arcs))
            path = os.path.join(args.work, f"trace_{corner}.txt")
            with open(path, "w") as handle:
                handle.write("\n".join(report))
            progress(f"{corner}: every step of every arc in {path}")

        # Keep the figures
        table = os.path.join(args.work, "trace.tsv")
        with open(table, "w") as handle:
            handle.write("corner\tclock\tport\tkind\tview_ps\twriter_ps\tlayout_ps\tcheck_ps\twriter_end\tcheck_end\n")
            for row in rows:
                handle.write("\t".join(f"{value:.3f}" if isinstance(value, float) else value for value in row) + "\n")
    except (CannotRun, subprocess.TimeoutExpired, OSError) as error:
        progress(f"cannot run: {error}")
        return 2
    except Exception:
        traceback.print_exc()
        progress("cannot run: the script failed")
        return 2

    for failure in failures:
        print(f"  FAIL  {failure}")
    if failures:
        progress(f"failed, {len(failures)} figures not reproduced by their traces")
        return 1
    progress(f"passed, {len(rows)} arcs traced, figures in {table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
