#!/usr/bin/env python3
"""Hand-off view check."""

import argparse
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_m7_bands import bands_of  # noqa: E402

# Edge of each port group, by name
EDGES = [
    (r"^in_", "west"),
    (r"^out_", "east"),
    (r"^(clk|ctl_clk|rst_n|ctl_rst_n)$", "north"),
    (r"^csr_", "north"),
    (r"^(scan_|test_mode$)", "north"),
]
OBSTRUCTED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
BAND_LAYER = "M7"
PROBE_TOOLS = {
    "sta": ["sta", "-no_init", "-exit"],
    "openroad": ["openroad", "-no_init", "-no_splash", "-exit"],
}

# Port arcs timed on the block and on each view, by clock
ARCS = [
    ("clk", "out_valid"), ("clk", "out_data[0]"), ("clk", "in_ready"),
    ("clk", "in_valid"), ("clk", "in_data[0]"), ("clk", "out_ready"),
    ("ctl_clk", "csr_ack"), ("ctl_clk", "csr_rdata[0]"), ("ctl_clk", "csr_req"), ("ctl_clk", "csr_wdata[0]"),
]
ARC_TRANSITION = 20.0
ARC_LOAD = 5.0
ARC_SECONDS = 1800

# The views carry the block's derates, so the top level applies none to the macro (early, late)
VIEW_DERATE = (1.0, 1.0)

# A missing or doubled 5% derate moves a port arc by 5.5 ps or more, so a view more than 2 ps optimistic fails.
# On release 1.0 the views were at most 0.07 ps optimistic and 0.60 ps pessimistic (in_ready late at FF). At
# their own load points the writer's tables lie up to 0.79 ps above the block, linear interpolation at 5 fF
# adds up to 0.64 ps on the widest load step of an early arc, and rounding to 0.01 ps adds 0.01 ps, 1.44 ps
# in all, so clock-to-output arcs fail beyond 1.5 ps of pessimism.
# The setup and hold arcs are read at index points of their tables, but they carry the layout tool's own timing
# of the paths into the block, and that tool times two inputs of a gate that carry one signal as switching
# together, where this check's timer takes each input on its own. Traced arc by arc (scripts/handoff_trace.py),
# csr_req's hold time was 5.74 ps pessimistic at SS and 2.79 ps at FF in run r10, and 6.00 and 2.83 ps in runs
# r11 and r12 (one layout), and 5.82 and 2.77 ps on release 1.2's views (run r14). Of each, 5.67 to 5.68 ps at
# SS and 2.60 to 2.62 ps at FF lay on one AO32x1 (B2 to Y, with A1 also on csr_req), which the layout tool took
# 5.97 ps (2.75 ps) under its table, and most of the rest on the register's hold time, which the faster slew
# behind that gate raised by 0.06 to 0.44 ps. Every other setup or hold arc of the four runs was within 0.59 ps (out_ready's setup time at SS in run r10, on an AO33x2 read the
# same way, and csr_wdata[0]'s hold time there, behind the same AO32x1). Setup and hold arcs therefore fail beyond
# 6.6 ps of pessimism, the largest traced difference with 0.59 ps allowed for a second such gate on the path. A
# doubled derate moves every setup and hold arc by 7.7 ps or more, least csr_wdata[0]'s hold time at FF (5% of
# its 48.6 ps data and 108.7 ps clock path in run r10; 7.8 ps in run r12's views written again with a 10% derate,
# which failed on all 40 arcs), so it still fails on them, and on the clock-to-output arcs, which it moves by
# 11 ps or more (5% of the shortest, 227.3 ps early to out_data[0] at FF in run r11).
OPTIMISM_LIMIT = 2.0
PESSIMISM_LIMITS = {"late": 1.5, "early": 1.5, "setup": 6.6, "hold": 6.6}


class CannotRun(Exception):
    pass


def progress(text):
    print(f"check_handoff: {text}", flush=True)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")


def rtl_ports(path, module):
    """{bit name: direction} of the module's ANSI port list."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", read_text(path), flags=re.S)
    header = re.search(rf"\bmodule\s+{module}\b.*?\)\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        raise CannotRun(f"no port list of module {module} in {path}")
    ports = {}
    pattern = r"\b(input|output|inout)\s+(?:logic|wire|reg)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)"
    for direction, high, low, name in re.findall(pattern, header.group(1)):
        if high:
            step = 1 if int(high) >= int(low) else -1
            for bit in range(int(low), int(high) + step, step):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    if not ports:
        raise CannotRun(f"no ports found in module {module} of {path}")
    return ports


def read_lef(path, macro):
    """Size, pins {name: (direction, use, [(layer, rect)])} and obstructions [(layer, rect)] of one macro."""
    lines = read_text(path).splitlines()
    size = None
    pins = {}
    obstructions = []
    inside = False
    pin = None
    section = None
    layer = None
    for line in lines:
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == macro
            continue
        if not inside:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = ["", "SIGNAL", []]
            section = "pin"
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "END" and len(words) > 1 and words[1] == macro:
            inside = False
        elif words[0] == "END" and len(words) > 1 and section == "pin" and words[1] == pin:
            section = None
        elif words[0] == "DIRECTION" and section == "pin":
            pins[pin][0] = words[1].lower()
        elif words[0] == "USE" and section == "pin":
            pins[pin][1] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            rect = tuple(float(value) for value in words[-4:])
            if section == "pin":
                pins[pin][2].append((layer, rect))
            elif section == "obs":
                obstructions.append((layer, rect))
    if size is None:
        raise CannotRun(f"no macro {macro} with a SIZE in {path}")
    return size, pins, obstructions


def def_die(path):
    """Die width and height in microns, and the database units per micron, of a DEF."""
    units = None
    try:
        text = open(path)
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")
    with text:
        for line in text:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match and units:
                x0, y0, x1, y1 = (int(value) for value in match.groups())
                return (x1 - x0) / units, (y1 - y0) / units, units
            if line.startswith("COMPONENTS"):
                break
    raise CannotRun(f"no UNITS and DIEAREA in {path}")


def check_lef(args, ports, failures):
    width, height, units = def_die(args.bands)
    size, pins, obstructions = read_lef(args.lef, args.cell)
    progress(f"LEF {args.lef}: {len(pins)} pins, {len(obstructions)} obstruction shapes, size {size[0]} x {size[1]} um")

    # Size against the die
    if abs(size[0] - width) > 0.5 / units or abs(size[1] - height) > 0.5 / units:
        failures.append(f"LEF size {size[0]} x {size[1]} is not the die {width} x {height}")
    else:
        progress(f"size equals the die, {width} x {height} um")

    # Ports against the RTL
    signals = {name: pin for name, pin in pins.items() if pin[1] not in ("POWER", "GROUND")}
    missing = sorted(set(ports) - set(signals))
    extra = sorted(set(signals) - set(ports))
    wrong = sorted(name for name in set(ports) & set(signals) if signals[name][0] != ports[name])
    for name in missing[:10]:
        failures.append(f"LEF lacks port {name}")
    for name in extra[:10]:
        failures.append(f"LEF has port {name}, which the RTL lacks")
    for name in wrong[:10]:
        failures.append(f"LEF port {name} is {signals[name][0]}, the RTL's is {ports[name]}")
    if len(missing) + len(extra) + len(wrong) > 30:
        failures.append(f"{len(missing)} ports missing, {len(extra)} extra and {len(wrong)} with the wrong direction")
    supplies = sorted(name for name, pin in pins.items() if pin[1] in ("POWER", "GROUND"))
    progress(f"{len(set(ports) & set(signals))} of {len(ports)} RTL ports in the LEF, supplies {' '.join(supplies)}")

    # Edges
    tolerance = 0.5 / units
    touches = {
        "west": lambda rect: rect[0] <= tolerance,
        "east": lambda rect: rect[2] >= size[0] - tolerance,
        "north": lambda rect: rect[3] >= size[1] - tolerance,
    }
    counts = {}
    for name in sorted(signals):
        edge = next((edge for pattern, edge in EDGES if re.search(pattern, name)), None)
        if edge is None:
            failures.append(f"port {name} has no edge assigned")
            continue
        shapes = signals[name][2]
        if not shapes or not all(touches[edge](rect) for _, rect in shapes):
            failures.append(f"port {name} is not on the {edge} edge: {shapes[:2]}")
            continue
        counts[edge] = counts.get(edge, 0) + 1
    progress("pins on their edges: " + ", ".join(f"{edge} {count}" for edge, count in sorted(counts.items())))

    # Obstructions on the routing layers
    layers = {}
    for layer, _ in obstructions:
        layers[layer] = layers.get(layer, 0) + 1
    for layer in OBSTRUCTED_LAYERS:
        if not layers.get(layer):
            failures.append(f"LEF has no obstruction on {layer}")
    progress("obstruction shapes: " + ", ".join(f"{layer} {layers.get(layer, 0)}" for layer in OBSTRUCTED_LAYERS))

    # Reserved tracks free on M7
    pitch = layer_rule(args.tech_lef, BAND_LAYER, "PITCH")
    width = layer_rule(args.tech_lef, BAND_LAYER, "WIDTH")
    bands = [(low / units, high / units) for low, high in bands_of(args.bands)]
    if not bands:
        raise CannotRun(f"{args.bands} has no M7 obstructions to take the bands from")
    reserved = [(low + pitch, high - pitch) for low, high in bands]
    shapes = [("OBS", rect) for layer, rect in obstructions if layer == BAND_LAYER]
    shapes += [(name, rect) for name, pin in pins.items() for layer, rect in pin[2] if layer == BAND_LAYER]
    intruders = []
    for owner, rect in shapes:
        for low, high in reserved:
            if rect[0] < high - tolerance and low + tolerance < rect[2]:
                intruders.append((owner, rect, low, high))
                break
    for owner, rect, low, high in intruders[:10]:
        failures.append(f"{owner} on {BAND_LAYER} at x {rect[0]:.3f} to {rect[2]:.3f} enters the band {low:.3f} to {high:.3f}")
    if len(intruders) > 10:
        failures.append(f"{len(intruders)} {BAND_LAYER} shapes enter a band")
    progress(f"{len(shapes)} {BAND_LAYER} shapes against {len(bands)} bands from {args.bands}, "
             f"{len(intruders)} inside the reserved tracks")

    # Guard track beside each band blocked over the die height
    blocked = [rect for layer, rect in obstructions if layer == BAND_LAYER]
    open_guards = []
    for low, high in bands:
        for left, right in ((low, low + width), (high - width, high)):
            spans = sorted((rect[1], rect[3]) for rect in blocked
                           if rect[0] <= left + tolerance and rect[2] >= right - tolerance)
            reach = 0.0
            for bottom, top in spans:
                if bottom > reach + tolerance:
                    break
                reach = max(reach, top)
            if reach < size[1] - tolerance:
                open_guards.append((left, right, reach))
    for left, right, reach in open_guards[:10]:
        failures.append(f"guard track at x {left:.3f} to {right:.3f} is open on {BAND_LAYER} above y {reach:.3f}")
    if len(open_guards) > 10:
        failures.append(f"{len(open_guards)} of {2 * len(bands)} guard tracks are open on {BAND_LAYER}")
    progress(f"{2 * len(bands) - len(open_guards)} of {2 * len(bands)} guard tracks blocked on {BAND_LAYER}")


def layer_rule(path, layer, keyword):
    """One value, such as PITCH or WIDTH, of a routing layer in a technology LEF."""
    inside = False
    for line in read_text(path).splitlines():
        words = line.replace(";", " ").split()
        if words[:2] == ["LAYER", layer]:
            inside = True
        elif words[:2] == ["END", layer]:
            break
        elif inside and words and words[0] == keyword:
            return float(words[1])
    raise CannotRun(f"no {keyword} of layer {layer} in {path}")


def probe_liberty(args, corner, path, tool, ports, failures):
    """Run the timing view probe in one tool and return {side: clock-to-output in ps}."""
    if shutil.which(PROBE_TOOLS[tool][0]) is None:
        raise CannotRun(f"{PROBE_TOOLS[tool][0]} is not on PATH")
    if not os.path.isfile(path):
        raise CannotRun(f"cannot read {path}")
    environment = dict(os.environ)
    environment.update({
        "HANDOFF_LIBERTY": path,
        "HANDOFF_CELL": args.cell,
        "HANDOFF_PROBE_DIR": os.path.join(args.work, f"{corner}_{tool}"),
        "HANDOFF_LEFS": f"{args.tech_lef} {args.lef}",
    })
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "handoff_liberty.tcl")
    run = subprocess.run(PROBE_TOOLS[tool] + [script], env=environment, capture_output=True, text=True)
    output = run.stdout + run.stderr
    if run.returncode != 0 or "clock_to_output min" not in output:
        tail = "\n".join(output.strip().splitlines()[-5:])
        raise CannotRun(f"{tool} could not read or time {path}:\n{tail}")

    found = {}
    delays = {}
    for line in output.splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "port":
            found[words[1]] = words[2]
        elif len(words) == 3 and words[0] == "clock_to_output":
            delays[words[1]] = float(words[2])
    missing = sorted(set(ports) - set(found))
    extra = sorted(set(found) - set(ports))
    wrong = sorted(name for name in set(ports) & set(found) if found[name] != ports[name])
    for name in (missing + extra + wrong)[:10]:
        failures.append(f"{corner} view in {tool}: port {name} is {found.get(name, 'missing')}, the RTL has {ports.get(name, 'none')}")
    progress(f"{corner} view reads in {tool}: {len(set(ports) & set(found))} of {len(ports)} ports, "
             f"clk to out_valid {delays['max']:.2f} ps late, {delays['min']:.2f} ps early")
    return delays


def arc_environment(args, side, corner):
    environment = dict(os.environ)
    environment.update({
        "HANDOFF_ARCS_SIDE": side,
        "HANDOFF_ARCS": " ".join(f"{clock} {port}" for clock, port in ARCS),
        "HANDOFF_ARCS_TRANSITION": str(ARC_TRANSITION),
        "HANDOFF_ARCS_LOAD": str(ARC_LOAD),
        "HANDOFF_ARCS_WORK": os.path.join(args.work, f"arcs_{corner}_{side}"),
    })
    return environment


def parse_arcs(output, label):
    """{(clock, port, kind): ps or None} and {clock: period} of one session's output."""
    arcs = {}
    periods = {}
    for line in output.splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "period":
            periods[words[1]] = words[2]
        elif len(words) >= 5 and words[0] == "arc":
            try:
                value = None if words[4] == "none" else float(words[4])
            except ValueError:
                raise CannotRun(f"{label}: unparsed line '{line}'")
            arcs[words[1], words[2], words[3]] = value
    if len(arcs) != 2 * len(ARCS):
        tail = "\n".join(output.strip().splitlines()[-5:])
        raise CannotRun(f"{label} gave {len(arcs)} of {2 * len(ARCS)} arcs:\n{tail}")
    return arcs, periods


def start_block_arcs(args, corner, spef, libraries):
    """Start the block's own timing of the port arcs in openroad, in the background."""
    for path in [args.def_file, args.sdc, spef] + libraries.split() + args.layout_lefs.split():
        if not os.path.isfile(path):
            raise CannotRun(f"cannot read {path}")
    environment = arc_environment(args, "block", corner)
    environment.update({
        "HANDOFF_ARCS_DEF": args.def_file,
        "HANDOFF_ARCS_SPEF": spef,
        "HANDOFF_ARCS_SDC": args.sdc,
        "HANDOFF_ARCS_LIBS": libraries,
        "HANDOFF_ARCS_LEFS": args.layout_lefs,
    })
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "handoff_arcs.tcl")
    command = ["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit", script]
    log = open(os.path.join(args.work, f"arcs_{corner}_block.log"), "w")
    progress(f"{corner}: timing the block's port arcs in openroad, log in {log.name}")
    return subprocess.Popen(command, env=environment, stdout=log, stderr=subprocess.STDOUT, text=True), log


def finish_block_arcs(corner, process, log):
    try:
        process.wait(timeout=ARC_SECONDS)
    except subprocess.TimeoutExpired:
        process.kill()
        raise CannotRun(f"the {corner} block timing took over {ARC_SECONDS} s")
    log.close()
    output = read_text(log.name)
    if process.returncode != 0:
        tail = "\n".join(output.strip().splitlines()[-5:])
        raise CannotRun(f"the {corner} block timing failed:\n{tail}")
    return parse_arcs(output, f"the {corner} block timing")


def view_arcs(args, corner, path, periods):
    """Time the port arcs of one view in sta, derated as the top level is told to."""
    environment = arc_environment(args, "view", corner)
    environment.update({
        "HANDOFF_ARCS_LIBERTY": path,
        "HANDOFF_ARCS_CELL": args.cell,
        "HANDOFF_ARCS_PERIODS": " ".join(f"{clock} {period}" for clock, period in periods.items()),
        "HANDOFF_ARCS_DERATE": " ".join(str(factor) for factor in VIEW_DERATE),
    })
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "handoff_arcs.tcl")
    run = subprocess.run(PROBE_TOOLS["sta"] + [script], env=environment, capture_output=True, text=True,
                         timeout=ARC_SECONDS)
    output = run.stdout + run.stderr
    with open(os.path.join(args.work, f"arcs_{corner}_view.log"), "w") as log:
        log.write(output)
    if run.returncode != 0:
        tail = "\n".join(output.strip().splitlines()[-5:])
        raise CannotRun(f"sta could not time the {corner} view {path}:\n{tail}")
    return parse_arcs(output, f"the {corner} view")[0]


def compare_arcs(corner, block, view, failures):
    """Fail each arc where the view is more optimistic or pessimistic than the block allows."""
    progress(f"{corner} port arcs in ps, view against block (+ is pessimistic):")
    worst = 0.0
    for clock, port in ARCS:
        for kind in ("late", "early", "setup", "hold"):
            key = (clock, port, kind)
            if key not in block:
                continue
            if block[key] is None and view[key] is None:
                continue
            if block[key] is None or view[key] is None:
                failures.append(f"{corner} {kind} arc of {port} from {clock}: block {block[key]}, view {view[key]}")
                continue
            difference = view[key] - block[key]
            pessimism = -difference if kind == "early" else difference
            verdict = "ok"
            if pessimism < -OPTIMISM_LIMIT:
                verdict = "FAIL"
                failures.append(f"{corner} {kind} arc of {port} from {clock}: view {view[key]:.2f} ps, block "
                                f"{block[key]:.2f} ps, {-pessimism:.2f} ps optimistic (limit {OPTIMISM_LIMIT} ps)")
            elif pessimism > PESSIMISM_LIMITS[kind]:
                verdict = "FAIL"
                failures.append(f"{corner} {kind} arc of {port} from {clock}: view {view[key]:.2f} ps, block "
                                f"{block[key]:.2f} ps, {pessimism:.2f} ps pessimistic (limit {PESSIMISM_LIMITS[kind]} ps)")
            worst = max(worst, abs(difference))
            print(f"  {verdict:4s}  {corner} {clock:8s} {port:14s} {kind:6s} block {block[key]:9.2f}  "
                  f"view {view[key]:9.2f}  {pessimism:+7.2f}", flush=True)
    progress(f"{corner} port arcs: largest difference {worst:.2f} ps")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--bands", required=True, help="routed DEF with the M7 band obstructions")
    parser.add_argument("--slow", required=True, help="slow corner's Liberty")
    parser.add_argument("--fast", required=True, help="fast corner's Liberty")
    parser.add_argument("--def", dest="def_file", required=True, help="layout DEF the views were written from")
    parser.add_argument("--sdc", required=True, help="the block's constraints")
    parser.add_argument("--layout-lefs", required=True, help="technology, cell and memory LEFs")
    parser.add_argument("--slow-spef", required=True, help="parasitics the slow view was written with")
    parser.add_argument("--fast-spef", required=True, help="parasitics the fast view was written with")
    parser.add_argument("--slow-libs", required=True, help="slow corner's cell and memory Liberty files")
    parser.add_argument("--fast-libs", required=True, help="fast corner's cell and memory Liberty files")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    failures = []
    sessions = {}
    try:
        os.makedirs(args.work, exist_ok=True)
        ports = rtl_ports(args.rtl, args.cell)
        progress(f"{len(ports)} ports in {args.rtl}")
        check_lef(args, ports, failures)
        corners = (("slow", args.slow, args.slow_spef, args.slow_libs),
                   ("fast", args.fast, args.fast_spef, args.fast_libs))
        if shutil.which("openroad") is None:
            raise CannotRun("openroad is not on PATH")
        for corner, _, spef, libraries in corners:
            sessions[corner] = start_block_arcs(args, corner, spef, libraries)
        delays = {}
        for corner, path, _, _ in corners:
            for tool in PROBE_TOOLS:
                delays[corner, tool] = probe_liberty(args, corner, path, tool, ports, failures)

        # Port arcs of each view against the block's own timing
        for corner, path, _, _ in corners:
            block, periods = finish_block_arcs(corner, *sessions[corner])
            compare_arcs(corner, block, view_arcs(args, corner, path, periods), failures)
    except CannotRun as error:
        progress(f"cannot run: {error}")
        return 2
    except subprocess.TimeoutExpired as error:
        progress(f"cannot run: {error}")
        return 2
    finally:
        for process, log in sessions.values():
            if process.poll() is None:
                process.kill()
                process.wait()
            log.close()

    # Fast clock-to-output under the slow one, on both sides
    for side in ("max", "min"):
        slow = delays["slow", "sta"][side]
        fast = delays["fast", "sta"][side]
        if not fast < slow:
            failures.append(f"fast view's {side} clk to out_valid ({fast:.2f} ps) is not below the slow view's ({slow:.2f} ps)")
        else:
            progress(f"clk to out_valid {side}: fast {fast:.2f} ps, slow {slow:.2f} ps")

    for failure in failures:
        print(f"  FAIL  {failure}")
    if failures:
        progress(f"failed, {len(failures)} problems")
        return 1
    progress("passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
