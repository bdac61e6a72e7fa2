#!/usr/bin/env python3
"""Wire edits of the metal fix on a routed DEF: cut branches, build the routing window, splice new wires."""

import argparse
import collections
import math
import os
import re
import sys

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
CUTS = {"V1": ("M1", "M2"), "V2": ("M2", "M3"), "V3": ("M3", "M4"), "V4": ("M4", "M5"),
        "V5": ("M5", "M6"), "V6": ("M6", "M7"), "V7": ("M7", "M8"), "V8": ("M8", "M9")}
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")


def say(text):
    print(f"metal_wires: {text}", flush=True)


def fail(text):
    print(f"metal_wires: error: {text}", flush=True)
    sys.exit(2)


# LEF

class Lef:
    def __init__(self):
        self.width = {}
        self.vias = {}
        self.macros = {}

    def read(self, path):
        with open(path) as handle:
            lines = handle.read().splitlines()
        scale = 1000
        index = 0
        while index < len(lines):
            words = lines[index].split()
            if words[:1] == ["LAYER"] and len(words) == 2 and words[1] in LAYERS:
                name = words[1]
                while lines[index].split() != ["END", name]:
                    inner = lines[index].split()
                    if inner[:1] == ["WIDTH"] and name not in self.width:
                        self.width[name] = round(float(inner[1]) * scale)
                    index += 1
            elif words[:1] == ["VIA"] and len(words) >= 2:
                name = words[1]
                shapes = []
                layer = None
                while lines[index].split() != ["END", name]:
                    inner = lines[index].replace(";", " ").split()
                    if inner[:1] == ["LAYER"]:
                        layer = inner[1]
                    elif inner[:1] == ["RECT"]:
                        x1, y1, x2, y2 = (round(float(v) * scale) for v in inner[1:5])
                        shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
                    index += 1
                self.vias[name] = shapes
            elif words[:1] == ["MACRO"] and len(words) == 2:
                name = words[1]
                macro = {"size": (0, 0), "pins": {}}
                pin = None
                layer = None
                while lines[index].split() != ["END", name]:
                    inner = lines[index].replace(";", " ").split()
                    if inner[:1] == ["SIZE"]:
                        macro["size"] = (round(float(inner[1]) * scale), round(float(inner[3]) * scale))
                    elif inner[:1] == ["PIN"]:
                        pin = inner[1]
                        macro["pins"][pin] = []
                    elif inner[:1] == ["DIRECTION"] and pin is not None:
                        macro.setdefault("outputs", set())
                        if inner[1] == "OUTPUT":
                            macro["outputs"].add(pin)
                    elif inner[:1] == ["OBS"]:
                        pin = None
                    elif inner[:1] == ["LAYER"]:
                        layer = inner[1]
                    elif inner[:1] == ["RECT"] and pin is not None:
                        x1, y1, x2, y2 = (round(float(v) * scale) for v in inner[1:5])
                        macro["pins"][pin].append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
                    elif inner[:1] == ["POLYGON"] and pin is not None:
                        values = [round(float(v) * scale) for v in inner[1:]]
                        xs, ys = values[0::2], values[1::2]
                        macro["pins"][pin].append((layer, (min(xs), min(ys), max(xs), max(ys))))
                    index += 1
                self.macros[name] = macro
            index += 1


def transform(rect, size, orient, origin):
    """Place a macro-relative rectangle."""
    x1, y1, x2, y2 = rect
    width, height = size
    if orient == "N":
        points = [(x1, y1), (x2, y2)]
    elif orient == "S":
        points = [(width - x1, height - y1), (width - x2, height - y2)]
    elif orient == "FN":
        points = [(width - x1, y1), (width - x2, y2)]
    elif orient == "FS":
        points = [(x1, height - y1), (x2, height - y2)]
    else:
        fail(f"orientation {orient} is not handled")
    (ax, ay), (bx, by) = points
    ox, oy = origin
    return (min(ax, bx) + ox, min(ay, by) + oy, max(ax, bx) + ox, max(ay, by) + oy)


# DEF

class Def:
    """A DEF kept as text, with its components, vias, rules and signal nets parsed."""

    def __init__(self, path):
        with open(path) as handle:
            self.lines = handle.read().split("\n")
        self.sections = {}
        for number, line in enumerate(self.lines):
            match = re.match(r"^(VIAS|COMPONENTS|PINS|SPECIALNETS|NETS|NONDEFAULTRULES|BLOCKAGES)\s+\d+\s*;", line)
            if match:
                start = number
            match = re.match(r"^END (VIAS|COMPONENTS|PINS|SPECIALNETS|NETS|NONDEFAULTRULES|BLOCKAGES)\s*$", line)
            if match:
                self.sections[match.group(1)] = (start, number)
        for name in ("COMPONENTS", "NETS"):
            if name not in self.sections:
                fail(f"{path} has no {name} section")
        self.components = {}
        start, end = self.sections["COMPONENTS"]
        text = " ".join(self.lines[start + 1:end])
        for entry in text.split(";"):
            match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|LOCKED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", entry)
            if match:
                self.components[match.group(1)] = (match.group(2), (int(match.group(3)), int(match.group(4))),
                                                   match.group(5))
        self.def_vias = {}
        if "VIAS" in self.sections:
            start, end = self.sections["VIAS"]
            for line in self.lines[start + 1:end]:
                match = re.match(r"\s*- (\S+) (.*);", line)
                if match:
                    self.def_vias[match.group(1)] = match.group(2)
        self.rules = {}
        if "NONDEFAULTRULES" in self.sections:
            start, end = self.sections["NONDEFAULTRULES"]
            rule = None
            for line in self.lines[start + 1:end]:
                match = re.match(r"\s*- (\S+)", line)
                if match:
                    rule = match.group(1)
                    self.rules[rule] = {}
                match = re.match(r"\s*\+ LAYER (\S+) WIDTH (\d+) SPACING (\d+)", line)
                if match and rule:
                    self.rules[rule][match.group(1)] = (int(match.group(2)), int(match.group(3)))
        self.nets = collections.OrderedDict()
        start, end = self.sections["NETS"]
        number = start + 1
        while number < end:
            line = self.lines[number]
            if not line.strip().startswith("- "):
                fail(f"unexpected line {number + 1} in NETS: {line!r}")
            first = number
            while not self.lines[number].rstrip().endswith(";"):
                number += 1
            name = line.split()[1]
            self.nets[name] = (first, number)
            number += 1

    def net_block(self, name):
        first, last = self.nets[name]
        return self.lines[first:last + 1]


def split_net(block):
    """Split a net's lines into its header (pins and properties) and its wiring statements."""
    header = []
    statements = []
    rule = None
    routing = False
    for line in block:
        text = line.strip()
        if text.startswith("+ ROUTED ") or text.startswith("+ FIXED ") or text.startswith("+ COVER "):
            routing = True
            text = text.split(None, 2)[2]
            statements.append(text)
        elif routing and text.startswith("NEW "):
            statements.append(text[4:])
        elif routing:
            fail(f"unexpected wiring line {line!r}")
        else:
            header.append(line)
            match = re.search(r"\+ NONDEFAULTRULE (\S+)", text)
            if match:
                rule = match.group(1)
    if statements:
        last = statements[-1].rstrip()
        if not last.endswith(";"):
            fail(f"wiring does not end with ';': {last!r}")
        statements[-1] = last[:-1].rstrip()
    elif header:
        header[-1] = header[-1].rstrip()
        if header[-1].endswith(";"):
            header[-1] = header[-1][:-1].rstrip()
    return header, statements, rule


def pins_of(header):
    """The (instance, pin) pairs of a net header."""
    return re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(header))


class Geometry:
    def __init__(self, lef, design):
        self.lef = lef
        self.design = design

    def via_shapes(self, name, x, y):
        if name in self.lef.vias:
            shapes = self.lef.vias[name]
        elif name in self.design.def_vias:
            shapes = []
            text = self.design.def_vias[name]
            if "VIARULE" in text:
                fail(f"generated via {name} in signal wiring is not handled")
            for layer, x1, y1, x2, y2 in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
                shapes.append((layer, (int(x1), int(y1), int(x2), int(y2))))
        else:
            fail(f"via {name} is not defined")
        return [(layer, (x1 + x, y1 + y, x2 + x, y2 + y)) for layer, (x1, y1, x2, y2) in shapes]

    def statement_shapes(self, statement, rule):
        """The shapes of one wiring statement, as (layer, rectangle)."""
        tokens = re.findall(r"\([^)]*\)|\S+", statement)
        if not tokens:
            fail("empty wiring statement")
        layer = tokens[0]
        if layer not in LAYERS:
            fail(f"unknown layer in {statement!r}")
        index = 1
        taper = False
        shapes = []
        nodes = []
        current = None
        while index < len(tokens):
            token = tokens[index]
            if token == "TAPER":
                taper = True
            elif token == "MASK":
                index += 1
            elif token.startswith("("):
                match = POINT.fullmatch(token)
                if not match:
                    fail(f"unparsed point {token!r} in {statement!r}")
                x = current[0] if match.group(1) == "*" else int(match.group(1))
                y = current[1] if match.group(2) == "*" else int(match.group(2))
                extension = match.group(3)
                width = self.lef.width[layer]
                if rule and not taper and layer in self.design.rules.get(rule, {}):
                    width = self.design.rules[rule][layer][0]
                half = width // 2
                if current is not None:
                    ext_a = current[2] if current[2] is not None else half
                    ext_b = int(extension) if extension is not None else half
                    (ax, ay), (bx, by) = current[:2], (x, y)
                    if ay == by:
                        low, high = (ax, ext_a), (bx, ext_b)
                        if bx < ax:
                            low, high = high, low
                        shapes.append((layer, (low[0] - low[1], ay - half, high[0] + high[1], ay + half)))
                    elif ax == bx:
                        low, high = (ay, ext_a), (by, ext_b)
                        if by < ay:
                            low, high = high, low
                        shapes.append((layer, (ax - half, low[0] - low[1], ax + half, high[0] + high[1])))
                    else:
                        fail(f"diagonal wire in {statement!r}")
                    nodes.append(("seg", layer, min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)))
                nodes.append(("pt", layer, x, y, x, y))
                current = (x, y, int(extension) if extension is not None else None)
            elif token == "RECT":
                box = re.findall(r"-?\d+", tokens[index + 1])
                if len(box) != 4 or current is None:
                    fail(f"unparsed patch in {statement!r}")
                dx1, dy1, dx2, dy2 = (int(v) for v in box)
                shapes.append((layer, (current[0] + dx1, current[1] + dy1, current[0] + dx2, current[1] + dy2)))
                index += 1
            elif token == "VIRTUAL":
                fail(f"virtual wiring in {statement!r} is not handled")
            elif re.fullmatch(r"[A-Za-z_][\w.\[\]]*", token):
                if current is None:
                    fail(f"via before a point in {statement!r}")
                via = self.via_shapes(token, current[0], current[1])
                shapes.extend(via)
                metals = [shape_layer for shape_layer, _ in via if shape_layer in LAYERS and shape_layer != layer]
                for shape_layer in {shape_layer for shape_layer, _ in via if shape_layer in LAYERS}:
                    nodes.append(("pt", shape_layer, current[0], current[1], current[0], current[1]))
                if metals:
                    layer = metals[0]
            else:
                fail(f"unparsed token {token!r} in {statement!r}")
            index += 1
        if not shapes:
            fail(f"statement without a shape: {statement!r}")
        result = Shapes(shapes)
        result.nodes = nodes
        return result

    def pin_shapes(self, instance, pin):
        if instance == "PIN":
            return []
        if instance not in self.design.components:
            fail(f"instance {instance} is not placed")
        master, origin, orient = self.design.components[instance]
        macro = self.lef.macros.get(master)
        if macro is None or pin not in macro["pins"]:
            fail(f"no LEF pin {master}/{pin}")
        return [(layer, transform(rect, macro["size"], orient, origin)) for layer, rect in macro["pins"][pin]]


def is_patch(statement):
    return " RECT " in f" {statement} " and len(POINT.findall(statement)) == 1


def touch(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


class Shapes(list):
    """The shapes of one wiring statement, with its centre lines and points, which decide connection."""
    nodes = ()


def node_box(node):
    return node[2:6]


def node_touch(first, second):
    """Two centre-line items meet where a point of one lies on the other."""
    if first[1] != second[1]:
        return False
    if first[0] == "pt" or second[0] == "pt":
        point, other = (first, second) if first[0] == "pt" else (second, first)
        return other[2] <= point[2] <= other[4] and other[3] <= point[3] <= other[5]
    return any(other[2] <= x <= other[4] and other[3] <= y <= other[5]
               for item, other in ((first, second), (second, first)) for x, y in ((item[2], item[3]), (item[4], item[5])))


def joins(first, second):
    """Whether two statements connect as the router's wiring check sees them: by their centre lines and points,
    so that metal which only overlaps, such as a patch or a wire's end extension, joins nothing."""
    return any(node_touch(a, b) for a in first.nodes for b in second.nodes)


def reaches_pin(element, pin_shapes):
    for node in element.nodes:
        for layer, rect in pin_shapes:
            if node[1] == layer and touch(node_box(node), rect):
                return True
    return False


def shapes_touch(first, second):
    for layer_a, rect_a in first:
        for layer_b, rect_b in second:
            if layer_a == layer_b and layer_a in LAYERS and touch(rect_a, rect_b):
                return True
    return False


def adjacency(elements):
    """Neighbour lists of wiring statements that connect, by a grid of buckets."""
    bucket = 2000
    grid = collections.defaultdict(list)
    for index, element in enumerate(elements):
        for node in element.nodes:
            x1, y1, x2, y2 = node_box(node)
            for gx in range(x1 // bucket, x2 // bucket + 1):
                for gy in range(y1 // bucket, y2 // bucket + 1):
                    grid[(node[1], gx, gy)].append(index)
    neighbours = [set() for _ in elements]
    for members in grid.values():
        members = sorted(set(members))
        for position, first in enumerate(members):
            for second in members[position + 1:]:
                if second not in neighbours[first] and joins(elements[first], elements[second]):
                    neighbours[first].add(second)
                    neighbours[second].add(first)
    return neighbours


def connected(elements, neighbours, pins, geometry):
    """Whether every pin of a net reaches every other through its wiring; returns (ok, unreached pins)."""
    if len(pins) < 2 or not elements:
        return len(pins) < 2, [] if len(pins) < 2 else pins
    touching = {}
    for pin in pins:
        shapes = geometry.pin_shapes(*pin)
        touching[pin] = [index for index, element in enumerate(elements) if reaches_pin(element, shapes)]
    start = next((touching[pin][0] for pin in pins if touching[pin]), None)
    if start is None:
        return False, pins
    seen = {start}
    stack = [start]
    while stack:
        for other in neighbours[stack.pop()]:
            if other not in seen:
                seen.add(other)
                stack.append(other)
    missing = [pin for pin in pins if not any(index in seen for index in touching[pin])]
    return not missing, missing


def reachable_pins(elements, neighbours, removed, pin_shapes):
    """The largest number of pins that one connected part of the wiring reaches, without the removed elements."""
    touching = [[index for index, element in enumerate(elements) if index not in removed and reaches_pin(element, shapes)]
                for shapes in pin_shapes]
    best = 0
    seen = set()
    for start in range(len(elements)):
        if start in removed or start in seen:
            continue
        part = {start}
        stack = [start]
        seen.add(start)
        while stack:
            for other in neighbours[stack.pop()]:
                if other not in removed and other not in seen:
                    seen.add(other)
                    part.add(other)
                    stack.append(other)
        best = max(best, sum(1 for indices in touching if any(index in part for index in indices)))
    return best


def main_component(elements, neighbours, kept, pins, pin_shapes, geometry):
    """The kept elements connected to the net's driver, or to the most pins where no driver is found."""
    kept_set = set(kept)
    components = []
    seen = set()
    for start in kept:
        if start in seen:
            continue
        component = {start}
        stack = [start]
        seen.add(start)
        while stack:
            for other in neighbours[stack.pop()]:
                if other in kept_set and other not in seen:
                    seen.add(other)
                    component.add(other)
                    stack.append(other)
        components.append(component)
    if not components:
        return set()

    def score(component):
        driver = 0
        count = 0
        for (instance, pin), shapes in zip(pins, pin_shapes):
            if any(reaches_pin(elements[index], shapes) for index in component):
                count += 1
                master = geometry.design.components.get(instance, ("",))[0]
                if pin in geometry.lef.macros.get(master, {}).get("outputs", set()):
                    driver = 1
        return (driver, count, len(component))

    return max(components, key=score)


def read_changes(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["change", "net", "instance", "pin"]:
            fail(f"{path}: unexpected header {header}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or fields[0] not in ("create", "leave", "join", "keep"):
                fail(f"{path}: malformed row {line!r}")
            rows.append(tuple(fields))
    return rows


def def_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def write_block(header, statements):
    """A net's lines from its header and wiring statements."""
    lines = list(header)
    if statements:
        lines.append("      + ROUTED " + statements[0])
        lines.extend("      NEW " + statement for statement in statements[1:])
        lines[-1] += " ;"
    else:
        lines[-1] += " ;"
    return lines


def load_lef(paths):
    lef = Lef()
    for path in paths:
        lef.read(path)
    for layer in ("M1", "M2", "M3", "M4", "M5"):
        if layer not in lef.width:
            fail(f"no width for {layer} in the LEF files")
    return lef


# Listing

def list_wiring(args):
    """The base wiring of every net that the fix touches, by layer, before any of it is cut or joined."""
    lef = load_lef(args.lef)
    design = Def(args.def_file)
    geometry = Geometry(lef, design)
    nets = []
    for change, net, instance, pin in read_changes(args.changes):
        if change in ("join", "leave") and net not in nets:
            nets.append(net)
    layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
    cuts = ["V1", "V2", "V3", "V4", "V5", "V6"]
    rows = ["net\tstatements\t" + "\t".join(f"{layer}_um" for layer in layers) + "\t" + "\t".join(f"{cut}_vias" for cut in cuts)]
    for net in nets:
        name = def_name(net)
        if name not in design.nets:
            rows.append(f"{net}\t0\t" + "\t".join("0.000" for _ in layers) + "\t" + "\t".join("0" for _ in cuts))
            continue
        _, statements, rule = split_net(design.net_block(name))
        lengths = collections.Counter()
        vias = collections.Counter()
        for statement in statements:
            measured = wire_length(statement)
            if measured:
                lengths[measured[0]] += measured[1]
                continue
            for layer, _ in geometry.statement_shapes(statement, rule):
                if layer in cuts:
                    vias[layer] += 1
        rows.append(f"{net}\t{len(statements)}\t" + "\t".join(f"{lengths[layer] / 1000:.3f}" for layer in layers)
                    + "\t" + "\t".join(str(vias[cut]) for cut in cuts))
    with open(args.out, "w") as handle:
        handle.write("\n".join(rows) + "\n")
    high = [row.split("\t")[0] for row in rows[1:] if any(float(value) > 0 for value in row.split("\t")[7:9])]
    say(f"listed the base wiring of {len(nets)} nets in {args.out}; {len(high)} of them have wiring on M6 or M7, "
        "which the fix keeps")


# Cut

def cut(args):
    lef = load_lef(args.lef)
    design = Def(args.def_file)
    geometry = Geometry(lef, design)
    changes = read_changes(args.changes)
    leaving = collections.defaultdict(list)
    for change, net, instance, pin in changes:
        if change == "leave":
            leaving[net].append((def_name(instance), pin))
    replaced = {}
    rejoins = []
    report = ["net\tinstance\tpin\tstatements_before\tstatements_removed\tpins_to_join_again"]
    for net, gone in leaving.items():
        name = def_name(net)
        if name not in design.nets:
            fail(f"net {net} is not in {args.def_file}")
        header, statements, rule = split_net(design.net_block(name))
        elements = [geometry.statement_shapes(statement, rule) for statement in statements]
        neighbours = adjacency(elements)
        remaining = [pin for pin in pins_of(header)]
        removed = set()
        remaining_shapes = [geometry.pin_shapes(*other) for other in remaining]
        seeds = []
        for instance, pin in gone:
            if (instance, pin) in remaining:
                fail(f"{instance}/{pin} is still on {net}")
            shapes = geometry.pin_shapes(instance, pin)
            touching = [index for index, element in enumerate(elements) if shapes_touch(element, shapes)]
            if not touching:
                fail(f"no wiring of {net} reaches {instance}/{pin}")
            seeds.extend(touching)

        # Remove all metal on a pin that leaves, then each piece next to it that no remaining pin needs
        removed.update(seeds)
        reach = reachable_pins(elements, neighbours, removed, remaining_shapes)
        frontier = collections.deque(sorted({n for index in seeds for n in neighbours[index]} - removed))
        queued = set(frontier)
        while frontier:
            index = frontier.popleft()
            if index in removed:
                continue
            if any(reaches_pin(elements[index], shapes) for shapes in remaining_shapes):
                continue
            if reachable_pins(elements, neighbours, removed | {index}, remaining_shapes) < reach:
                continue
            removed.add(index)
            for other in neighbours[index]:
                if other not in removed and other not in queued:
                    queued.add(other)
                    frontier.append(other)

        # Keep the part that holds the driver; pins cut off from it are joined again by the router
        kept = [index for index in range(len(statements)) if index not in removed]
        main = main_component(elements, neighbours, kept, remaining, remaining_shapes, geometry)
        rejoin = [pin for pin, shapes in zip(remaining, remaining_shapes)
                  if not any(reaches_pin(elements[index], shapes) for index in main)]
        dropped = len(kept) - len(main)
        removed.update(index for index in kept if index not in main)
        kept = [index for index in range(len(statements)) if index not in removed]
        replaced[name] = write_block(header, [statements[index] for index in kept])
        for instance, pin in rejoin:
            rejoins.append(f"join\t{net}\t{instance.replace(chr(92), '')}\t{pin}")
        for instance, pin in gone:
            report.append(f"{net}\t{instance.replace(chr(92), '')}\t{pin}\t{len(statements)}\t{len(removed)}\t{len(rejoin)}")
        say(f"cut {net}: {len(removed)} of {len(statements)} wiring statements removed for {len(gone)} pins, "
            f"{dropped} of them cut off from the driver; {len(remaining)} pins stay, {len(rejoin)} to be joined again")
    write_def(design, replaced, args.out)
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    with open(args.rejoin, "w") as handle:
        handle.write("change\tnet\tinstance\tpin\n" + "".join(row + "\n" for row in rejoins))
    say(f"wrote {args.out}, {len(rejoins)} pins to join again")


def write_def(design, replaced, path, extra_nets=(), extra_vias=()):
    """Write the DEF with some nets' lines replaced, nets added and vias added."""
    by_first = {design.nets[name][0]: name for name in replaced}
    out = []
    number = 0
    nets_start, nets_end = design.sections["NETS"]
    vias_start, vias_end = design.sections.get("VIAS", (None, None))
    while number < len(design.lines):
        line = design.lines[number]
        if number == nets_start and extra_nets:
            count = int(re.match(r"NETS (\d+)", line).group(1)) + len(extra_nets)
            out.append(f"NETS {count} ;")
        elif number == vias_start and extra_vias:
            count = int(re.match(r"VIAS (\d+)", line).group(1)) + len(extra_vias)
            out.append(f"VIAS {count} ;")
        elif number == vias_end and extra_vias:
            out.extend(extra_vias)
            out.append(line)
        elif number == nets_end and extra_nets:
            for block in extra_nets:
                out.extend(block)
            out.append(line)
        elif number in by_first:
            name = by_first[number]
            out.extend(replaced[name])
            number = design.nets[name][1]
        else:
            out.append(line)
        number += 1
    with open(path, "w") as handle:
        handle.write("\n".join(out))


# Routing window

def instance_box(geometry, name):
    master, (x, y), orient = geometry.design.components[name]
    macro = geometry.lef.macros.get(master)
    if macro is None:
        fail(f"no LEF macro {master}")
    width, height = macro["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def union(first, second):
    if first is None:
        return second
    return (min(first[0], second[0]), min(first[1], second[1]), max(first[2], second[2]), max(first[3], second[3]))


def scratch(args):
    lef = load_lef(args.lef)
    design = Def(args.def_file)
    geometry = Geometry(lef, design)
    joins = collections.OrderedDict()
    for path in args.changes:
        for change, net, instance, pin in read_changes(path):
            if change == "join":
                pins = joins.setdefault(def_name(net), [])
                if (def_name(instance), pin) not in pins:
                    pins.append((def_name(instance), pin))
    routed = {}
    window = None
    for net, pins in joins.items():
        header, statements, rule = split_net(design.net_block(net))
        elements = [geometry.statement_shapes(statement, rule) for statement in statements]
        present = pins_of(header)
        for pin in pins:
            if pin not in present:
                fail(f"{pin[0]}/{pin[1]} is not on {net}")
            for layer, rect in geometry.pin_shapes(*pin):
                window = union(window, rect)
        routed[net] = (pins, elements)
    if window is None:
        fail("no pin to route")
    pin_box = window

    # Take in the nearest wiring of each net that gains a pin
    for net, (pins, elements) in routed.items():
        if not elements:
            continue
        cx, cy = (pin_box[0] + pin_box[2]) / 2, (pin_box[1] + pin_box[3]) / 2
        best = min((math.hypot((r[0] + r[2]) / 2 - cx, (r[1] + r[3]) / 2 - cy), r)
                   for element in elements for layer, r in element if layer in LAYERS[1:5])
        window = union(window, best[1])
    window = grow(window, round(args.margin * 1000))
    say(f"window {window[0] / 1000:.3f} {window[1] / 1000:.3f} {window[2] / 1000:.3f} {window[3] / 1000:.3f} um")

    # Cells in the window, and the metal pins of cells there on M2 and above
    cells = [name for name in design.components if touch(instance_box(geometry, name), grow(window, 2000))]
    cell_pins = []
    for name in cells:
        master = design.components[name][0]
        for pin in lef.macros[master]["pins"]:
            for layer, rect in geometry.pin_shapes(name, pin):
                if layer in LAYERS[1:5]:
                    cell_pins.append((layer, rect))

    # Wiring in the window: the wiring of each net that gains a pin becomes a pin of that net, so that a branch
    # can end on any of its wires, apart from patches and metal over a cell's pin; all other wiring is
    # obstructions
    taps = collections.defaultdict(list)
    obstructions = []
    for net in design.nets:
        header, statements, rule = split_net(design.net_block(net))
        if not statements:
            continue
        own = net in routed
        for statement in statements:
            shapes = geometry.statement_shapes(statement, rule)
            for layer, rect in shapes:
                if not touch(rect, window):
                    continue
                if layer in ("M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8", "Pad"):
                    continue
                if own and layer in LAYERS[1:5] and not is_patch(statement) \
                        and not any(pl == layer and touch(pr, rect) for pl, pr in cell_pins):
                    taps[net].append((layer, rect))
                else:
                    obstructions.append((layer, rect))
    say(f"{len(cells)} cells, {len(obstructions)} obstructions, taps on {len(taps)} of {len(routed)} nets")

    # Write the window's DEF
    first_component = design.sections["COMPONENTS"][0]
    out = [line for line in design.lines[:first_component] if not line.startswith("BLOCKAGES")]
    out.append(f"COMPONENTS {len(cells)} ;")
    text_of = {}
    start, end = design.sections["COMPONENTS"]
    entry = []
    for line in design.lines[start + 1:end]:
        entry.append(line)
        if line.rstrip().endswith(";"):
            name = entry[0].split()[1]
            text_of[name] = entry
            entry = []
    for name in cells:
        out.extend(text_of[name])
    out.append("END COMPONENTS")
    tap_names = {}
    out.append(f"PINS {len(taps)} ;")
    for index, (net, shapes) in enumerate(taps.items()):
        tap = f"metal_tap_{index}"
        tap_names[net] = tap
        out.append(f"    - {tap} + NET {net} + DIRECTION INPUT + USE SIGNAL")
        out.append("      + PORT")
        for layer, (x1, y1, x2, y2) in shapes:
            out.append(f"        + LAYER {layer} ( {x1} {y1} ) ( {x2} {y2} )")
        out.append("        + FIXED ( 0 0 ) N ;")
    out.append("END PINS")
    out.append(f"BLOCKAGES {len(obstructions)} ;")
    for layer, (x1, y1, x2, y2) in obstructions:
        out.append(f"    - LAYER {layer} RECT ( {x1} {y1} ) ( {x2} {y2} ) ;")
    out.append("END BLOCKAGES")
    start, end = design.sections["SPECIALNETS"]
    out.extend(design.lines[start:end + 1])
    out.append(f"NETS {len(routed)} ;")
    for net, (pins, elements) in routed.items():
        terms = " ".join(f"( {instance} {pin} )" for instance, pin in pins)
        if net in tap_names:
            terms += f" ( PIN {tap_names[net]} )"
        out.append(f"    - {net} {terms} + USE SIGNAL ;")
    out.append("END NETS")
    out.append("END DESIGN")
    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    with open(args.nets, "w") as handle:
        handle.write("net\tpins\ttap_shapes\n")
        for net, (pins, elements) in routed.items():
            handle.write(f"{net}\t{len(pins)}\t{len(taps.get(net, []))}\n")
    say(f"wrote {args.out}: {len(routed)} nets to route")


# Splice

def wire_length(statement):
    """Layer and length in DEF units of a wire statement, or None for a via or patch."""
    tokens = re.findall(r"\([^)]*\)|\S+", statement)
    points = [POINT.fullmatch(token) for token in tokens if token.startswith("(")]
    if len(points) < 2 or "RECT" in tokens:
        return None
    length = 0
    previous = None
    for match in points:
        x = previous[0] if match.group(1) == "*" else int(match.group(1))
        y = previous[1] if match.group(2) == "*" else int(match.group(2))
        if previous is not None:
            length += abs(x - previous[0]) + abs(y - previous[1])
        previous = (x, y)
    return tokens[0], length


def minimal_branches(added, old, header, rule, geometry):
    """Drop new statements that no new pin needs, so that each branch meets the old wiring once and closes no
    ring. Patches are kept while the point they hang on keeps a new statement."""
    new = [geometry.statement_shapes(statement, rule) for statement in added]
    before = [geometry.statement_shapes(statement, rule) for statement in old]
    pins = pins_of(header)
    old_pins = {pin for pin in pins if any(reaches_pin(element, geometry.pin_shapes(*pin)) for element in before)}
    terminals = [geometry.pin_shapes(*pin) for pin in pins if pin not in old_pins]
    touches_old = [any(joins(element, other) for other in before) for element in new]
    patches = {index for index, statement in enumerate(added) if is_patch(statement)}
    neighbours = adjacency(new)

    def linked(kept):
        # Everything a new pin needs must reach the old wiring, or one another where there is none
        start = [index for index in kept if touches_old[index]] if before else []
        reach_pins = [[index for index in kept if reaches_pin(new[index], shapes)] for shapes in terminals]
        if not start:
            if not reach_pins or not reach_pins[0]:
                return not terminals
            start = reach_pins[0][:1]
        seen = set(start)
        stack = list(start)
        while stack:
            for other in neighbours[stack.pop()]:
                if other in kept and other not in seen:
                    seen.add(other)
                    stack.append(other)
        return all(any(index in seen for index in indices) for indices in reach_pins)

    kept = set(range(len(new)))
    if not linked(kept):
        return added
    # Try the longest wires first: a ring is then broken where it is long, and no short piece next to old metal
    # goes, which would leave a gap too narrow for the line-end rules
    length = [wire_length(statement)[1] if wire_length(statement) else 0 for statement in added]
    order = sorted(set(range(len(new))) - patches, key=lambda index: (-length[index], index))
    changed = True
    while changed:
        changed = False
        for index in order:
            if index in kept and linked(kept - {index}):
                kept.discard(index)
                changed = True
    for index in patches:
        anchor = new[index].nodes[0]
        if not any(node_touch(anchor, node) for other in kept - patches for node in new[other].nodes):
            kept.discard(index)
    return [added[index] for index in sorted(kept)]


def trim_overlaps(added, old):
    """Shorten new wires that run along an old wire of the net on the same layer, to the part beyond it."""
    spans = collections.defaultdict(list)
    for statement in old:
        match = re.fullmatch(r"(M\d) \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", statement.strip())
        if match:
            ax, ay = int(match.group(2)), int(match.group(3))
            bx = ax if match.group(4) == "*" else int(match.group(4))
            by = ay if match.group(5) == "*" else int(match.group(5))
            spans[match.group(1)].append((ax, ay, bx, by))
    result = []
    for statement in added:
        match = re.fullmatch(r"(M\d) \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", statement.strip())
        if not match:
            result.append(statement)
            continue
        layer = match.group(1)
        ax, ay = int(match.group(2)), int(match.group(3))
        bx = ax if match.group(4) == "*" else int(match.group(4))
        by = ay if match.group(5) == "*" else int(match.group(5))
        horizontal = ay == by
        low, high = (min(ax, bx), max(ax, bx)) if horizontal else (min(ay, by), max(ay, by))
        fixed = ay if horizontal else ax
        for ox1, oy1, ox2, oy2 in spans[layer]:
            if horizontal and oy1 == oy2 == fixed:
                other = (min(ox1, ox2), max(ox1, ox2))
            elif not horizontal and ox1 == ox2 == fixed:
                other = (min(oy1, oy2), max(oy1, oy2))
            else:
                continue
            if other[0] <= low and high <= other[1]:
                low = high = None
                break
            if other[0] <= low < other[1] < high:
                low = other[1]
            elif low < other[0] < high <= other[1]:
                high = other[0]
        if low is None or low >= high:
            continue
        if horizontal:
            result.append(f"{layer} ( {low} {fixed} ) ( {high} * )")
        else:
            result.append(f"{layer} ( {fixed} {low} ) ( * {high} )")
    return result


def junctions(statements, geometry):
    """The (layer, x, y) points where new wiring ends or changes layer."""
    points = set()
    for statement in statements:
        tokens = re.findall(r"\([^)]*\)|\S+", statement)
        layer = tokens[0]
        current = None
        for token in tokens[1:]:
            match = POINT.fullmatch(token) if token.startswith("(") else None
            if match:
                x = current[0] if match.group(1) == "*" else int(match.group(1))
                y = current[1] if match.group(2) == "*" else int(match.group(2))
                current = (x, y)
                points.add((layer, x, y))
            elif token in geometry.lef.vias or token in geometry.design.def_vias:
                for shape_layer, _ in geometry.via_shapes(token, 0, 0):
                    if shape_layer in LAYERS:
                        points.add((shape_layer, current[0], current[1]))
                        if shape_layer != layer:
                            next_layer = shape_layer
                layer = next_layer
    return points


def split_at(statements, points):
    """Split plain two-point wires where a junction lies inside them, so that each branch starts on a wire's end."""
    result = []
    for statement in statements:
        match = re.fullmatch(r"(M\d) \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", statement.strip())
        if not match:
            result.append(statement)
            continue
        layer = match.group(1)
        ax, ay = int(match.group(2)), int(match.group(3))
        bx = ax if match.group(4) == "*" else int(match.group(4))
        by = ay if match.group(5) == "*" else int(match.group(5))
        inside = sorted({(x, y) for point_layer, x, y in points if point_layer == layer
                         and ((ay == by == y and min(ax, bx) < x < max(ax, bx))
                              or (ax == bx == x and min(ay, by) < y < max(ay, by)))})
        if not inside:
            result.append(statement)
            continue
        chain = [(ax, ay)] + (inside if (ax, ay) < (bx, by) else inside[::-1]) + [(bx, by)]
        for (x1, y1), (x2, y2) in zip(chain, chain[1:]):
            if y1 == y2:
                result.append(f"{layer} ( {x1} {y1} ) ( {x2} * )")
            else:
                result.append(f"{layer} ( {x1} {y1} ) ( * {y2} )")
    return result


def splice(args):
    lef = load_lef(args.lef)
    design = Def(args.def_file)
    window = Def(args.routed)
    geometry = Geometry(lef, design)
    replaced = {}
    report = ["net\tstatements_added\tvias_added\tlength_um\tM2_um\tM3_um\tM4_um\tM5_um\tpins\tconnected"]
    failures = []
    used_vias = set()
    for net in window.nets:
        if net not in design.nets:
            fail(f"routed net {net} is not in {args.def_file}")
        _, added, _ = split_net(window.net_block(net))
        header, statements, rule = split_net(design.net_block(net))
        lengths = collections.Counter()
        vias = 0
        for statement in added:
            for token in statement.split():
                if token in window.def_vias or token in lef.vias:
                    used_vias.add(token)
            measured = wire_length(statement)
            if measured:
                lengths[measured[0]] += measured[1]
            elif re.search(r"\)\s+[A-Za-z_]\w*\s*$", statement):
                vias += 1
            layer = statement.split()[0]
            if layer not in ("M1", "M2", "M3", "M4", "M5"):
                failures.append(f"{net}: new wiring on {layer}")
            if re.search(r"\b(VIA56|VIA67|VIA78|VIA89|via5|via6|via7|via8)", statement):
                failures.append(f"{net}: new via above V4: {statement}")
        pins = pins_of(header)

        def joined(candidate):
            points = junctions(statements + candidate, geometry)
            combined = statements + split_at(candidate, points)
            elements = [geometry.statement_shapes(statement, rule) for statement in combined]
            return combined, connected(elements, adjacency(elements), pins, geometry)

        # Prefer the fewest new statements with no wire along an old one, as long as every pin stays joined
        for candidate in (trim_overlaps(minimal_branches(added, statements, header, rule, geometry), statements),
                          minimal_branches(added, statements, header, rule, geometry), added):
            combined, (ok, missing) = joined(candidate)
            if ok:
                added = candidate
                break
        replaced[net] = write_block(header, combined)
        if not ok:
            failures.append(f"{net}: pins not reached after the splice: {missing}")
        total = sum(lengths.values())
        report.append(f"{net.replace(chr(92), '')}\t{len(added)}\t{vias}\t{total / 1000:.3f}\t"
                      + "\t".join(f"{lengths[layer] / 1000:.3f}" for layer in ("M2", "M3", "M4", "M5"))
                      + f"\t{len(pins)}\t{'yes' if ok else 'no'}")
    extra_vias = []
    for name in sorted(used_vias):
        if name in lef.vias or name in design.def_vias:
            continue
        extra_vias.append(f"    - {name} {window.def_vias[name]};")
    write_def(design, replaced, args.out, extra_vias=extra_vias)
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    for failure in failures:
        say(f"FAIL {failure}")
    if failures:
        fail(f"{len(failures)} faults in the spliced wiring")
    say(f"spliced {len(window.nets)} nets, {len(extra_vias)} new via definitions; wrote {args.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("list", help="list the base wiring of every touched net by layer")
    step.add_argument("--def", dest="def_file", required=True)
    step.add_argument("--changes", required=True)
    step.add_argument("--lef", nargs="+", required=True)
    step.add_argument("--out", required=True)
    step.set_defaults(run=list_wiring)
    step = commands.add_parser("cut", help="remove the wiring that led to each pin that left its net")
    step.add_argument("--def", dest="def_file", required=True)
    step.add_argument("--changes", required=True)
    step.add_argument("--lef", nargs="+", required=True)
    step.add_argument("--out", required=True)
    step.add_argument("--report", required=True)
    step.add_argument("--rejoin", required=True)
    step.set_defaults(run=cut)
    step = commands.add_parser("scratch", help="write the routing window of the new connections as its own DEF")
    step.add_argument("--def", dest="def_file", required=True)
    step.add_argument("--changes", nargs="+", required=True)
    step.add_argument("--lef", nargs="+", required=True)
    step.add_argument("--margin", type=float, default=6.0)
    step.add_argument("--out", required=True)
    step.add_argument("--nets", required=True)
    step.set_defaults(run=scratch)
    step = commands.add_parser("splice", help="add the window's new wiring to the cut DEF")
    step.add_argument("--def", dest="def_file", required=True)
    step.add_argument("--routed", required=True)
    step.add_argument("--lef", nargs="+", required=True)
    step.add_argument("--out", required=True)
    step.add_argument("--report", required=True)
    step.set_defaults(run=splice)
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
