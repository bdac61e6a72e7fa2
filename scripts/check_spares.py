#!/usr/bin/env python3
"""Spare-cell census and reach"""

import argparse
import gzip
import re
import sys
import time
from collections import Counter, defaultdict

REGISTER = re.compile(r"^(SDFH|DFFH)")
SPARE = re.compile(r"^spare_i(\d{2,})_([a-z]+)(\d+)$")
HIERARCHY = re.compile(r"(?<!\\)[./]")
ROTATED = {"E", "W", "FE", "FW"}
ORIENTATIONS = {"N", "S", "FN", "FS"} | ROTATED
PLACED = {"FIXED", "PLACED", "COVER"}
COMPONENT_OPTIONS = {"SOURCE", "WEIGHT", "EEQMASTER", "REGION", "HALO", "ROUTEHALO", "PROPERTY", "MASKSHIFT",
                     "GENERATE", "FOREIGN"}
SHOWN = 10


class Unusable(Exception):
    """An input that the check cannot use."""


def log(message):
    print(f"check_spares: {message}", flush=True)


def open_text(path):
    try:
        return gzip.open(path, "rt") if path.endswith(".gz") else open(path)
    except OSError as error:
        raise Unusable(f"cannot open {path}: {error.strerror}") from error


def read_plan(text):
    """Return [(kind, master, count, tie)] from the island setting."""
    words = text.split()
    if not words or len(words) % 4:
        raise Unusable(f"island setting has {len(words)} words, not groups of kind, master, count and tie")
    plan = []
    for index in range(0, len(words), 4):
        kind, master, count, tie = words[index:index + 4]
        if not re.fullmatch(r"[a-z]+", kind) or not count.isdigit() or tie not in ("lo", "hi", "-"):
            raise Unusable(f"island setting: cannot read '{' '.join(words[index:index + 4])}'")
        if kind in (entry[0] for entry in plan):
            raise Unusable(f"island setting: kind {kind} given twice")
        plan.append((kind, master, int(count), tie))
    return plan


def read_lefs(paths):
    """Return {master: (width um, height um, {pin: (direction, use)})}."""
    macros = {}
    for path in paths:
        macro = pin = size = None
        pins = {}
        properties = False
        with open_text(path) as text:
            for number, line in enumerate(text, 1):
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "PROPERTYDEFINITIONS":
                    properties = True
                elif properties:
                    properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                elif key == "MACRO":
                    macro, pin, size, pins = words[1], None, None, {}
                elif macro is None:
                    continue
                elif key == "END" and words[1:2] == [macro]:
                    if size is None:
                        raise Unusable(f"{path}:{number}: macro {macro} has no SIZE")
                    macros[macro] = (*size, pins)
                    macro = None
                elif key == "PIN":
                    pin = words[1]
                    pins[pin] = ["INPUT", "SIGNAL"]
                elif pin is not None and key == "END" and words[1:2] == [pin]:
                    pin = None
                elif pin is not None and key in ("DIRECTION", "USE"):
                    pins[pin][0 if key == "DIRECTION" else 1] = words[1]
                elif pin is None and key == "SIZE":
                    try:
                        size = (float(words[1]), float(words[3]))
                    except (IndexError, ValueError) as error:
                        raise Unusable(f"{path}:{number}: cannot read '{line.strip()}'") from error
    return macros


def read_used(path):
    """Return {instance: (master, x um, y um)} from a table of used spares."""
    used = {}
    with open_text(path) as text:
        lines = text.read().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "master", "x_um", "y_um"]:
        raise Unusable(f"{path}: header is not instance, master, x_um and y_um")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 4 or not SPARE.match(fields[0]):
            raise Unusable(f"{path}:{number}: cannot read '{line}'")
        if fields[0] in used:
            raise Unusable(f"{path}:{number}: {fields[0]} is listed twice")
        try:
            used[fields[0]] = (fields[1], float(fields[2]), float(fields[3]))
        except ValueError as error:
            raise Unusable(f"{path}:{number}: cannot read '{line}'") from error
    if not used:
        raise Unusable(f"{path} lists no spare")
    return used


class Layout:
    """The parts of a DEF that the check reads."""

    def __init__(self, path):
        self.path = path
        self.units = None
        self.masters = Counter()
        self.registers = {}
        self.spares = {}
        self.declared = {}
        self.pins = defaultdict(list)
        self.spare_nets = {}


def component(layout, words, where):
    """Read one COMPONENTS statement."""
    if len(words) < 4 or words[0] != "-" or words[-1] != ";":
        raise Unusable(f"{where}: cannot read component '{' '.join(words)}'")
    name, master = words[1], words[2]
    status = None
    index = 3
    end = len(words) - 1
    while index < end:
        if words[index] != "+" or index + 1 >= end:
            raise Unusable(f"{where}: cannot read component {name} at '{words[index]}'")
        key = words[index + 1]
        if key in PLACED:
            place = words[index + 2:index + 7]
            if (len(place) < 5 or place[0] != "(" or place[3] != ")" or place[4] not in ORIENTATIONS
                    or not re.fullmatch(r"-?\d+", place[1]) or not re.fullmatch(r"-?\d+", place[2])):
                raise Unusable(f"{where}: cannot read the placement of {name}")
            status = (key, int(place[1]), int(place[2]), place[4])
            index += 7
        elif key == "UNPLACED" or key in COMPONENT_OPTIONS:
            index += 2
            while index < end and words[index] != "+":
                index += 1
        else:
            raise Unusable(f"{where}: component {name} has an option '{key}' that is not read")
    layout.masters[master] += 1
    if name.startswith("spare_"):
        layout.spares[name] = (master, status)
    elif REGISTER.match(master):
        layout.registers[name] = (master, status)


def net_head(layout, name, words, where):
    """Read the connections on one line of a net; return the index of the first word after them."""
    index = 0
    while index < len(words):
        if words[index] != "(":
            return index
        if index + 3 < len(words) and words[index + 3] == ")":
            close = index + 3
        elif index + 5 < len(words) and words[index + 3] == "+" and words[index + 5] == ")":
            close = index + 5
        else:
            raise Unusable(f"{where}: cannot read a connection of net {name}")
        instance, pin = words[index + 1], words[index + 2]
        if instance.startswith("spare_"):
            layout.pins[(instance, pin)].append(name)
        if name.startswith("spare_"):
            layout.spare_nets[name].append((instance, pin))
        index = close + 1
    return index


def read_def(path, nets=True):
    """Parse the units, the components and, if asked, the connections of the nets."""
    layout = Layout(path)
    section = None
    statement = []
    net = None
    head = False
    with open_text(path) as text:
        number = 0
        try:
            for number, line in enumerate(text, 1):
                # Skip the wires of a routed net
                if net is not None and not head:
                    if line.rstrip().endswith(";"):
                        net = None
                    continue

                words = line.split()
                if section is None:
                    if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                        layout.units = int(words[3])
                    elif words[:1] in (["COMPONENTS"], ["NETS"]):
                        section = words[0]
                        layout.declared[section] = int(words[1])
                        count = 0
                    continue
                where = f"{path}:{number}"

                if words[:2] == ["END", section] and not statement and net is None:
                    if count != layout.declared[section]:
                        raise Unusable(f"{where}: {section} declares {layout.declared[section]} and holds {count}")
                    done = section == "COMPONENTS" and not nets
                    section = None
                    if done:
                        break
                    continue

                if section == "COMPONENTS":
                    if not words:
                        continue
                    if not statement and words[0] != "-":
                        raise Unusable(f"{where}: cannot read '{line.strip()}' in COMPONENTS")
                    statement.extend(words)
                    if words[-1] == ";":
                        component(layout, statement, where)
                        statement = []
                        count += 1
                    continue

                # Nets: the connections come first, then the options and wires
                if net is None:
                    if not words:
                        continue
                    if words[0] != "-" or len(words) < 2:
                        raise Unusable(f"{where}: cannot read '{line.strip()}' in NETS")
                    net = words[1]
                    head = True
                    count += 1
                    if net.startswith("spare_"):
                        layout.spare_nets[net] = []
                    words = words[2:]
                rest = net_head(layout, net, words, where)
                if rest < len(words):
                    if words[rest] == ";":
                        net = None
                    elif words[rest] == "+":
                        head = False
                        if words[-1] == ";":
                            net = None
                    else:
                        raise Unusable(f"{where}: cannot read '{words[rest]}' in net {net}")
        except (ValueError, IndexError) as error:
            raise Unusable(f"{path}:{number}: cannot read the line ({error})") from error
        except (OSError, EOFError, UnicodeDecodeError) as error:
            raise Unusable(f"cannot read {path}: {error}") from error

    if layout.units is None:
        raise Unusable(f"{path} has no UNITS line")
    if "COMPONENTS" not in layout.declared:
        raise Unusable(f"{path} has no COMPONENTS section")
    if nets and "NETS" not in layout.declared:
        raise Unusable(f"{path} has no NETS section")
    if section is not None and (nets or section == "COMPONENTS"):
        raise Unusable(f"{path} ends inside {section}")
    return layout


def census(layout, plan, planned_islands, macros, reference, used=None):
    """Return the differences from the planned spares."""
    failures = []
    used = used or {}
    cells = {f"{kind}{n}": (kind, master, tie) for kind, master, count, tie in plan for n in range(count)}
    ties = {}
    for kind, master, count, tie in plan:
        if master not in macros:
            raise Unusable(f"planned master {master} has no LEF size")
        if tie == "-":
            level = "lo" if master.startswith("TIELO") else "hi" if master.startswith("TIEHI") else None
            outputs = [pin for pin, (direction, use) in macros[master][2].items() if direction == "OUTPUT"]
            if level is None or len(outputs) != 1:
                raise Unusable(f"kind {kind} has no tie level, and {master} is not a tie cell with one output")
            ties[kind] = (level, outputs[0])
    connected = defaultdict(list)
    for instance, pin in layout.pins:
        connected[instance].append(pin)

    # Islands and their cells
    islands = defaultdict(dict)
    for name, (master, status) in layout.spares.items():
        match = SPARE.match(name)
        if not match:
            failures.append(f"{name} ({master}) is not named as an island cell")
            continue
        islands[match.group(1)][match.group(2) + match.group(3)] = (name, master, status)
    planned = [f"{index:02d}" for index in range(planned_islands)]
    if len(islands) != planned_islands:
        failures.append(f"{len(islands)} islands, the plan has {planned_islands}")
    for island in planned:
        if island not in islands:
            failures.append(f"island spare_i{island} is missing")
    for island in sorted(set(islands) - set(planned)):
        failures.append(f"island spare_i{island} is not in the plan")

    expected_nets = {}
    for island in sorted(islands):
        prefix = f"spare_i{island}_"
        present = islands[island]
        for cell in cells:
            if cell not in present:
                failures.append(f"{prefix}{cell} is missing")
        for cell in sorted(set(present) - set(cells)):
            failures.append(f"{prefix}{cell} is not in the plan")

        # Masters, status and pins of each cell
        members = {f"{prefix}lo": set(), f"{prefix}hi": set()}
        for cell, (kind, planned_master, tie) in cells.items():
            for pin, (direction, use) in macros[planned_master][2].items():
                if use in ("POWER", "GROUND"):
                    continue
                if kind in ties and direction == "OUTPUT":
                    members[prefix + ties[kind][0]].add((prefix + cell, pin))
                elif direction != "OUTPUT" and tie != "-":
                    members[prefix + tie].add((prefix + cell, pin))
        expected_nets.update(members)
        for cell, (name, master, status) in sorted(present.items()):
            if cell not in cells:
                continue
            kind, planned_master, tie = cells[cell]
            if master != planned_master:
                failures.append(f"{name} is {master}, the plan has {planned_master}")
            if status is None or status[0] != "FIXED":
                failures.append(f"{name} is {status[0] if status else 'UNPLACED'}, not FIXED")
            if master not in macros:
                raise Unusable(f"master {master} of {name} has no LEF size")
            pins = macros[master][2]
            if name in used:
                failures += used_cell(layout, name, master, status, pins, used[name])
            for pin, (direction, use) in pins.items():
                if use in ("POWER", "GROUND") or name in used:
                    continue
                on = layout.pins.get((name, pin), [])
                if kind in ties and direction == "OUTPUT":
                    want = [prefix + ties[kind][0]]
                elif direction == "OUTPUT":
                    want = []
                elif tie == "-":
                    failures.append(f"{name} pin {pin} is an input of a kind with no tie level")
                    continue
                else:
                    want = [prefix + tie]
                if on != want:
                    where = ", ".join(on) or "no net"
                    failures.append(f"{name} pin {pin} is on {where}, the plan has {want[0] if want else 'no net'}")
            for pin in connected[name]:
                if pin not in pins:
                    failures.append(f"{name} has no pin {pin}, but a net connects it")

    for name in sorted(set(used) - set(layout.spares)):
        failures.append(f"used spare {name} is not in {layout.path}")

    # Tie nets hold nothing else
    for net in sorted(expected_nets):
        if net not in layout.spare_nets:
            failures.append(f"tie net {net} is missing")
            continue
        for instance, pin in layout.spare_nets[net]:
            if (instance, pin) not in expected_nets[net]:
                failures.append(f"tie net {net} connects {instance} {pin}, which the plan does not tie there")
    for net in sorted(set(layout.spare_nets) - set(expected_nets)):
        failures.append(f"net {net} is not a planned tie net")

    # Same spares as the earlier stage
    if reference is not None:
        scale = (reference.units, layout.units)
        for name in sorted(set(layout.spares) | set(reference.spares)):
            if name not in reference.spares or name not in layout.spares:
                failures.append(f"{name} is only in {layout.path if name in layout.spares else reference.path}")
                continue
            master, status = layout.spares[name]
            old_master, old_status = reference.spares[name]
            if master != old_master:
                failures.append(f"{name} is {master} here and {old_master} in {reference.path}")
            if status is None or old_status is None:
                if status != old_status:
                    failures.append(f"{name} is placed in one DEF only")
            elif (status[1] * scale[0], status[2] * scale[0], status[3]) != \
                    (old_status[1] * scale[1], old_status[2] * scale[1], old_status[3]):
                failures.append(f"{name} is at ({status[1]} {status[2]}) {status[3]} here and "
                                f"({old_status[1]} {old_status[2]}) {old_status[3]} in {reference.path}")
    return failures


def used_cell(layout, name, master, status, pins, listed):
    """Return the differences of a used spare from its entry in the list, with its inputs that are on no net."""
    failures = []
    listed_master, x_um, y_um = listed
    if master != listed_master:
        failures.append(f"used spare {name} is {master}, the list has {listed_master}")
    place = (round(x_um * layout.units), round(y_um * layout.units))
    if status is not None and status[1:3] != place:
        failures.append(f"used spare {name} is at ({status[1]} {status[2]}), the list has ({place[0]} {place[1]})")
    for pin, (direction, use) in pins.items():
        if use not in ("POWER", "GROUND") and direction != "OUTPUT" and not layout.pins.get((name, pin)):
            failures.append(f"used spare {name} pin {pin} is on no net")
    return failures


def centre(name, master, status, macros, units):
    """Twice the centre of a placed cell, in database units."""
    if status is None:
        raise Unusable(f"{name} is not placed")
    width, height = (round(size * units) for size in macros[master][:2])
    if status[3] in ROTATED:
        width, height = height, width
    return 2 * status[1] + width, 2 * status[2] + height


def islands_of(layout, macros, used=()):
    """Return {island: (twice the centre, holds a spare flip-flop, cells by kind)}, without the used spares."""
    boxes = {}
    for name, (master, status) in layout.spares.items():
        match = SPARE.match(name)
        if not match or status is None or name in used:
            continue
        island = match.group(1)
        width, height = (round(size * layout.units) for size in macros[master][:2])
        if status[3] in ROTATED:
            width, height = height, width
        box = (status[1], status[2], status[1] + width, status[2] + height)
        low_x, low_y, high_x, high_y, flop, kinds = boxes.get(island, (*box, False, Counter()))
        kinds[match.group(2)] += 1
        boxes[island] = (min(low_x, box[0]), min(low_y, box[1]), max(high_x, box[2]), max(high_y, box[3]),
                         flop or bool(REGISTER.match(master)), kinds)
    return {island: ((box[0] + box[2], box[1] + box[3]), box[4], box[5]) for island, box in sorted(boxes.items())}


def unit_of(name):
    parts = HIERARCHY.split(name, 1)
    return parts[0].replace("\\", "") if len(parts) > 1 else "(top)"


def distances(layout, macros, used=()):
    """Return [(register, twice its centre)] and the islands."""
    registers = [(name, centre(name, master, status, macros, layout.units))
                 for name, (master, status) in sorted(layout.registers.items())]
    return registers, islands_of(layout, macros, used)


def reach(layout, plan, macros, reach_um, table_path, used=()):
    """Write the reach table; return (failures, summary lines)."""
    registers, islands = distances(layout, macros, used)
    if not registers:
        raise Unusable(f"no registers (SDFH*, DFFH*) in {layout.path}")
    kinds = [entry[0] for entry in plan]
    limit = round(2 * reach_um * layout.units)
    to_um = 1.0 / (2 * layout.units)
    flops = [(island, point) for island, (point, flop, counts) in islands.items() if flop]
    unused = " left unused" if used else ""
    log(f"reach: {len(registers)} registers, {len(islands)} islands, {len(flops)} with a spare flip-flop{unused}, "
        f"reach {reach_um:g} um")

    # Nearest island with a flip-flop, and the spares within reach
    units = defaultdict(list)
    for name, (x, y) in registers:
        nearest, nearest_island = None, None
        for island, (ix, iy) in flops:
            distance = abs(x - ix) + abs(y - iy)
            if nearest is None or distance < nearest:
                nearest, nearest_island = distance, island
        within = Counter()
        for island, ((ix, iy), flop, counts) in islands.items():
            if abs(x - ix) + abs(y - iy) <= limit:
                within.update(counts)
        units[unit_of(name)].append((name, nearest, nearest_island, within))

    # One row per unit
    header = ["unit", "registers", "largest_um", "mean_um", "beyond_reach"] + [f"min_{kind}" for kind in kinds]
    widths = [max(14, max(len(unit) for unit in units))] + [max(len(title), 8) for title in header[1:]]
    line = "  ".join(f"{title:<{widths[0]}}" if index == 0 else f"{title:>{widths[index]}}"
                     for index, title in enumerate(header))
    print(line, flush=True)
    rows = [header]
    beyond = []
    everything = []
    for unit in sorted(units):
        entries = units[unit]
        found = [entry[1] for entry in entries if entry[1] is not None]
        largest = f"{max(found) * to_um:.2f}" if len(found) == len(entries) else "none"
        mean = f"{sum(found) * to_um / len(found):.2f}" if found else "none"
        outside = [entry for entry in entries if entry[1] is None or entry[1] > limit]
        beyond.extend((unit, entry) for entry in outside)
        everything.extend((unit, entry) for entry in entries)
        row = [unit, str(len(entries)), largest, mean, str(len(outside))]
        row += [str(min(entry[3][kind] for entry in entries)) for kind in kinds]
        rows.append(row)
        print("  ".join(f"{cell:<{widths[0]}}" if index == 0 else f"{cell:>{widths[index]}}"
                        for index, cell in enumerate(row)), flush=True)
    try:
        with open(table_path, "w") as table:
            for row in rows:
                table.write("\t".join(row) + "\n")
    except OSError as error:
        raise Unusable(f"cannot write {table_path}: {error.strerror}") from error

    # Summary, and the registers out of reach, farthest first
    def far(item):
        return float("inf") if item[1][1] is None else item[1][1]
    worst_unit, worst = max(everything, key=far)
    every = [entry[1] for unit, entry in everything if entry[1] is not None]
    largest = "none" if worst[1] is None else f"{worst[1] * to_um:.2f} um"
    mean = f"{sum(every) * to_um / len(every):.2f} um" if every else "none"
    summary = [f"reach: {len(everything)} registers in {len(units)} units, nearest island with a spare flip-flop "
               f"at most {largest} away ({worst[0]}), {mean} on average, {len(beyond)} beyond {reach_um:g} um"]
    failures = []
    for unit, (name, distance, island, within) in sorted(beyond, key=far, reverse=True)[:SHOWN]:
        away = "no island with a spare flip-flop" if distance is None else \
            f"{distance * to_um:.2f} um from spare_i{island}"
        failures.append(f"register {name} ({unit}) has no spare flip-flop within {reach_um:g} um, {away}")
    if beyond:
        failures.insert(0, f"{len(beyond)} registers have no spare flip-flop within {reach_um:g} um, "
                           f"the farthest {far((worst_unit, worst)) * to_um:.2f} um")
    return failures, summary


def main():
    parser = argparse.ArgumentParser(description="Check the spare cells of a DEF against the plan, and their reach.")
    parser.add_argument("def_file", metavar="DEF", help="placed or routed DEF, optionally gzipped")
    parser.add_argument("--reference", metavar="DEF", help="earlier stage's DEF, whose spares must be the same")
    parser.add_argument("--island", required=True, help="cells of an island: kind master count tie, ...")
    parser.add_argument("--planned-islands", type=int, required=True, metavar="N")
    parser.add_argument("--reach", type=float, required=True, metavar="UM",
                        help="largest Manhattan distance from a register to a spare flip-flop island")
    parser.add_argument("--lefs", required=True, help="LEF files, separated by spaces")
    parser.add_argument("--table", required=True, metavar="TSV", help="reach table to write")
    parser.add_argument("--summary", metavar="TXT", help="summary to write")
    parser.add_argument("--used", metavar="TSV",
                        help="spares taken into use (instance, master, x_um, y_um), which keep master and place "
                             "but not the plan's connections, and count no more towards the reach")
    options = parser.parse_args()

    start = time.monotonic()
    lines = []
    try:
        plan = read_plan(options.island)
        paths = options.lefs.split()
        if not paths:
            raise Unusable("no LEF files given")
        macros = read_lefs(paths)
        log(f"read {len(macros)} masters from {len(paths)} LEF files")

        log(f"reading {options.def_file}")
        layout = read_def(options.def_file)
        log(f"{sum(layout.masters.values())} components, {layout.declared['NETS']} nets, "
            f"{len(layout.spares)} spare cells, {len(layout.registers)} registers "
            f"({time.monotonic() - start:.1f} s)")
        missing = sorted(master for master in layout.masters if master not in macros)
        if missing:
            raise Unusable(f"{len(missing)} masters have no LEF size: {', '.join(missing[:SHOWN])}")
        used = {}
        if options.used:
            used = read_used(options.used)
            log(f"{len(used)} used spares listed in {options.used}")
        reference = None
        if options.reference:
            log(f"reading the reference {options.reference}")
            reference = read_def(options.reference, nets=False)
            log(f"{len(reference.spares)} spare cells in the reference")

        failures = census(layout, plan, options.planned_islands, macros, reference, used)
        compared = f", spares compared with {options.reference}" if reference else ""
        if used:
            compared += f", {len(used)} used spares as listed in {options.used}"
        if failures:
            plural = "difference" if len(failures) == 1 else "differences"
            lines.append(f"census: FAIL, {len(failures)} {plural} from the plan of {options.planned_islands} "
                         f"islands{compared}")
            lines += [f"census:   {failure}" for failure in failures[:SHOWN]]
            if len(failures) > SHOWN:
                lines.append(f"census:   and {len(failures) - SHOWN} more")
        else:
            lines.append(f"census: PASS, {options.planned_islands} islands of "
                         f"{sum(entry[2] for entry in plan)} cells as planned{compared}")
        for line in lines:
            log(line)

        reach_failures, reach_lines = reach(layout, plan, macros, options.reach, options.table, used)
        if reach_failures:
            reach_lines.append(f"reach: FAIL, {reach_failures[0]}")
            reach_lines += [f"reach:   {failure}" for failure in reach_failures[1:]]
        else:
            reach_lines.append(f"reach: PASS, every register has a spare flip-flop within {options.reach:g} um")
        for line in reach_lines:
            log(line)
        lines += reach_lines
    except Unusable as error:
        log(f"cannot run: {error}")
        return 2

    failed = bool(failures or reach_failures)
    verdict = f"{'FAIL' if failed else 'PASS'} ({time.monotonic() - start:.1f} s)"
    lines.append(verdict)
    log(verdict)
    if options.summary:
        try:
            with open(options.summary, "w") as summary_file:
                summary_file.write("".join(f"{line}\n" for line in lines))
        except OSError as error:
            log(f"cannot run: cannot write {options.summary}: {error.strerror}")
            return 2
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
