#!/usr/bin/env python3
"""Signal wiring shapes of the metal fix against release 1.2's layout"""

import argparse
import collections
import re
import sys

ORDER = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
METALS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"}
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")
TOKEN = re.compile(r"\([^)]*\)|\S+")


def say(text):
    print(f"fix_shapes: {text}", flush=True)


# LEF widths and vias

def read_lef(paths):
    width, vias = {}, {}
    for path in paths:
        with open(path) as handle:
            lines = handle.read().splitlines()
        index = 0
        while index < len(lines):
            words = lines[index].split()
            if words[:1] == ["LAYER"] and len(words) == 2 and words[1] in METALS:
                name = words[1]
                while lines[index].split() != ["END", name]:
                    inner = lines[index].split()
                    if inner[:1] == ["WIDTH"] and name not in width:
                        width[name] = round(float(inner[1]) * 1000)
                    index += 1
            elif words[:1] == ["VIA"] and len(words) >= 2:
                name, layer, shapes = words[1], None, []
                while lines[index].split() != ["END", name]:
                    inner = lines[index].replace(";", " ").split()
                    if inner[:1] == ["LAYER"]:
                        layer = inner[1]
                    elif inner[:1] == ["RECT"]:
                        x1, y1, x2, y2 = (round(float(value) * 1000) for value in inner[1:5])
                        shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
                    index += 1
                vias[name] = shapes
            index += 1
    return width, vias


# DEF nets

def read_def(path):
    """The DEF's own vias and the text of each signal net, by name."""
    vias, nets = {}, {}
    section = None
    current = []
    with open(path) as handle:
        for line in handle:
            if re.match(r"^(VIAS|NETS) \d+ ;", line):
                section = line.split()[0]
                continue
            if re.match(r"^END (VIAS|NETS)", line):
                section = None
                continue
            if section == "VIAS":
                match = re.match(r"\s*- (\S+) (.*);", line)
                if match:
                    vias[match.group(1)] = match.group(2)
            elif section == "NETS":
                current.append(line.strip())
                if line.rstrip().endswith(";"):
                    text = " ".join(current)
                    nets[text.split()[1].replace("\\", "")] = text
                    current = []
    return vias, nets


def statements_of(text):
    """The wiring statements of a net, without the ROUTED, FIXED or NEW keywords."""
    match = re.search(r"\+ (ROUTED|FIXED|COVER) ", text)
    if not match:
        return []
    body = text[match.end():].rstrip().rstrip(";")
    return [part.strip() for part in re.split(r"\s+NEW\s+", body) if part.strip()]


def def_via(text):
    if "VIARULE" in text:
        size = re.search(r"CUTSIZE (\d+) (\d+)", text)
        spacing = re.search(r"CUTSPACING (\d+) (\d+)", text)
        layers = re.search(r"LAYERS (\S+) (\S+) (\S+)", text).groups()
        enclosure = [int(value) for value in re.search(r"ENCLOSURE (\d+) (\d+) (\d+) (\d+)", text).groups()]
        rows, columns = (int(value) for value in re.search(r"ROWCOL (\d+) (\d+)", text).groups())
        cut_x, cut_y = int(size.group(1)), int(size.group(2))
        space_x, space_y = int(spacing.group(1)), int(spacing.group(2))
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        shapes = []
        for layer, (ex, ey) in ((layers[0], enclosure[0:2]), (layers[2], enclosure[2:4])):
            shapes.append((layer, (-width // 2 - ex, -height // 2 - ey, width // 2 + ex, height // 2 + ey)))
        for row in range(rows):
            for column in range(columns):
                x = -width // 2 + column * (cut_x + space_x)
                y = -height // 2 + row * (cut_y + space_y)
                shapes.append((layers[1], (x, y, x + cut_x, y + cut_y)))
        return shapes
    return [(layer, (int(x1), int(y1), int(x2), int(y2)))
            for layer, x1, y1, x2, y2 in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)]


class Wiring:
    def __init__(self, width, lef_vias, def_vias):
        self.width = width
        self.vias = dict(lef_vias)
        for name, text in def_vias.items():
            self.vias[name] = def_via(text)

    def shapes(self, statement):
        """The (layer, rectangle) shapes of one statement, in DEF units."""
        tokens = TOKEN.findall(statement)
        layer = tokens[0]
        shapes = []
        current = None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token in ("TAPER", "MASK") or token.startswith("TAPERRULE"):
                index += 2 if token in ("MASK", "TAPERRULE") else 1
                continue
            if token.startswith("("):
                match = POINT.fullmatch(token)
                x = current[0] if match.group(1) == "*" else int(match.group(1))
                y = current[1] if match.group(2) == "*" else int(match.group(2))
                extension = None if match.group(3) is None else int(match.group(3))
                half = self.width[layer] // 2
                if current is not None:
                    ext_a = half if current[2] is None else current[2]
                    ext_b = half if extension is None else extension
                    (ax, ay), (bx, by) = current[:2], (x, y)
                    if ay == by:
                        low, high = ((ax, ext_a), (bx, ext_b)) if ax <= bx else ((bx, ext_b), (ax, ext_a))
                        shapes.append((layer, (low[0] - low[1], ay - half, high[0] + high[1], ay + half)))
                    else:
                        low, high = ((ay, ext_a), (by, ext_b)) if ay <= by else ((by, ext_b), (ay, ext_a))
                        shapes.append((layer, (ax - half, low[0] - low[1], ax + half, high[0] + high[1])))
                current = (x, y, extension)
            elif token == "RECT":
                dx1, dy1, dx2, dy2 = (int(value) for value in re.findall(r"-?\d+", tokens[index + 1]))
                shapes.append((layer, (current[0] + dx1, current[1] + dy1, current[0] + dx2, current[1] + dy2)))
                index += 1
            else:
                placed = [(via_layer, (x1 + current[0], y1 + current[1], x2 + current[0], y2 + current[1]))
                          for via_layer, (x1, y1, x2, y2) in self.vias[token]]
                shapes.extend(placed)
                other = [via_layer for via_layer, _ in placed if via_layer in METALS and via_layer != layer]
                if other:
                    layer = other[0]
            index += 1
        return shapes


def net_shapes(wiring, text):
    result = collections.Counter()
    for statement in statements_of(text):
        for shape in wiring.shapes(statement):
            result[(shape, statement)] += 1
    return result


def shape_diff(wiring_base, base_nets, wiring_fixed, fixed_nets):
    """Shapes added and removed on each net whose wiring changed, as (net, layer, rectangle, statement)."""
    added, removed = [], []
    for net in sorted(set(base_nets) | set(fixed_nets)):
        old_text, new_text = base_nets.get(net), fixed_nets.get(net)
        if old_text == new_text:
            continue
        old = collections.Counter()
        new = collections.Counter()
        old_source, new_source = {}, {}
        for statement in statements_of(old_text or ""):
            for shape in wiring_base.shapes(statement):
                old[shape] += 1
                old_source.setdefault(shape, statement)
        for statement in statements_of(new_text or ""):
            for shape in wiring_fixed.shapes(statement):
                new[shape] += 1
                new_source.setdefault(shape, statement)
        for shape, count in (new - old).items():
            added.extend([(net, shape[0], shape[1], new_source[shape])] * count)
        for shape, count in (old - new).items():
            removed.extend([(net, shape[0], shape[1], old_source[shape])] * count)
    return added, removed


def area(rect):
    return (rect[2] - rect[0]) * (rect[3] - rect[1])


def uncovered_area(rect, covers):
    """Area of a rectangle that a set of rectangles leaves open, on a compressed grid."""
    clipped = [(max(c[0], rect[0]), max(c[1], rect[1]), min(c[2], rect[2]), min(c[3], rect[3])) for c in covers]
    clipped = [c for c in clipped if c[0] < c[2] and c[1] < c[3]]
    xs = sorted({rect[0], rect[2]} | {c[0] for c in clipped} | {c[2] for c in clipped})
    ys = sorted({rect[1], rect[3]} | {c[1] for c in clipped} | {c[3] for c in clipped})
    open_area = 0
    for x1, x2 in zip(xs, xs[1:]):
        for y1, y2 in zip(ys, ys[1:]):
            if not any(c[0] <= x1 and x2 <= c[2] and c[1] <= y1 and y2 <= c[3] for c in clipped):
                open_area += (x2 - x1) * (y2 - y1)
    return open_area


def um(value):
    return f"{value / 1000:.3f}"


# Commands

def load(args):
    width, lef_vias = read_lef(args.lef)
    base_vias, base_nets = read_def(args.base)
    fixed_vias, fixed_nets = read_def(args.fixed)
    say(f"read {len(base_nets)} nets of {args.base} and {len(fixed_nets)} of {args.fixed}")
    return Wiring(width, lef_vias, base_vias), base_nets, Wiring(width, lef_vias, fixed_vias), fixed_nets


def diff(args):
    wiring_base, base_nets, wiring_fixed, fixed_nets = load(args)
    added, removed = shape_diff(wiring_base, base_nets, wiring_fixed, fixed_nets)

    # Write every shape of the change
    with open(args.out, "w") as handle:
        handle.write("change\tnet\tlayer\tx1_um\ty1_um\tx2_um\ty2_um\tstatement\n")
        for change, rows in (("added", added), ("removed", removed)):
            for net, layer, rect, statement in sorted(rows, key=lambda row: (row[0], ORDER.index(row[1]), row[2])):
                handle.write(f"{change}\t{net}\t{layer}\t" + "\t".join(um(value) for value in rect) + f"\t{statement}\n")
    say(f"wrote {len(added)} added and {len(removed)} removed shapes to {args.out}")

    # Count them by layer as the mask change list does
    lines = [f"{'layer':<6}{'shapes added':>14}{'um2 added':>12}{'shapes removed':>16}{'um2 removed':>13}"]
    counts = {}
    for layer in ORDER:
        plus = [row for row in added if row[1] == layer]
        minus = [row for row in removed if row[1] == layer]
        counts[layer] = (len(plus), len(minus))
        lines.append(f"{layer:<6}{len(plus):>14}{sum(area(row[2]) for row in plus) / 1e6:>12.4f}{len(minus):>16}"
                     f"{sum(area(row[2]) for row in minus) / 1e6:>13.4f}")
    nets = sorted({row[0] for row in added + removed})
    lines.append(f"nets with changed wiring: {len(nets)}")
    print("\n".join(lines), flush=True)

    # Hold the counts to a mask change list when one is given
    if args.expect:
        expected = {}
        with open(args.expect) as handle:
            for line in handle:
                words = line.split()
                if words and words[0] in ORDER:
                    expected[words[0]] = (int(words[1]), int(words[3]))
        wrong = [layer for layer in ORDER if counts[layer] != expected.get(layer, (0, 0))]
        if wrong:
            say(f"FAIL, counts differ from {args.expect} on {', '.join(wrong)}")
            return 1
        say(f"counts agree with {args.expect} on every layer")
    return 0


def near(args):
    wiring_base, base_nets, wiring_fixed, fixed_nets = load(args)
    net = args.net
    x, y, reach = (round(float(value) * 1000) for value in (args.x, args.y, args.reach))
    box = (x - reach, y - reach, x + reach, y + reach)

    def touches(rect):
        return rect[0] <= box[2] and box[0] <= rect[2] and rect[1] <= box[3] and box[1] <= rect[3]

    old = collections.Counter(shape for statement in statements_of(base_nets.get(net, ""))
                              for shape in wiring_base.shapes(statement))
    new_statements = statements_of(fixed_nets[net])
    remaining = collections.Counter(old)
    say(f"{net} within {args.reach} um of ({args.x}, {args.y}) in the fixed layout")
    print("origin\tlayer\tx1_um\ty1_um\tx2_um\ty2_um\tarea_not_on_old_metal_nm2\tstatement")
    old_rects = collections.defaultdict(list)
    for (layer, rect), count in old.items():
        old_rects[layer].append(rect)
    for statement in new_statements:
        for layer, rect in wiring_fixed.shapes(statement):
            if remaining[(layer, rect)] > 0:
                remaining[(layer, rect)] -= 1
                origin = "release 1.2"
                open_area = 0
            else:
                origin = "fix"
                open_area = uncovered_area(rect, old_rects[layer])
            if touches(rect) and layer in ("M1", "M2", "M3", "M4", "V1", "V2", "V3"):
                print(f"{origin}\t{layer}\t" + "\t".join(um(value) for value in rect) + f"\t{open_area}\t{statement}")

    # Nearest metal of other signal nets on the same layers
    layers = {args.layer}
    gaps = []
    for other, text in fixed_nets.items():
        if other == net:
            continue
        for statement in statements_of(text):
            for layer, rect in wiring_fixed.shapes(statement):
                if layer in layers and touches(rect):
                    dx = max(rect[0] - x, x - rect[2], 0)
                    dy = max(rect[1] - y, y - rect[3], 0)
                    gaps.append(((dx * dx + dy * dy) ** 0.5, other, layer, rect))
    for gap, other, layer, rect in sorted(gaps)[:3]:
        say(f"other net {other} on {layer} at " + " ".join(um(value) for value in rect) + f", {gap:.0f} nm from the point")
    if not gaps:
        say(f"no other signal net on {args.layer} within {args.reach} um")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    for name, run in (("diff", diff), ("near", near)):
        step = commands.add_parser(name)
        step.add_argument("--base", required=True)
        step.add_argument("--fixed", required=True)
        step.add_argument("--lef", nargs="+", required=True)
        step.set_defaults(run=run)
        if name == "diff":
            step.add_argument("--out", required=True)
            step.add_argument("--expect")
        else:
            step.add_argument("--net", required=True)
            step.add_argument("--layer", required=True)
            step.add_argument("--x", required=True)
            step.add_argument("--y", required=True)
            step.add_argument("--reach", default="0.2")
    args = parser.parse_args()
    return args.run(args)


if __name__ == "__main__":
    sys.exit(main())
