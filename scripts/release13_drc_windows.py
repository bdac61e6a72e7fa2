# Sign-off DRC windows and the shapes of the metal fix
#
# Run with KLayout: klayout -b -r drc_windows.py -rd drc=DIR -rd shapes=FIX_SHAPES.TSV -rd out=PREFIX
# The sign-off tiles the die into squares of about 10 um (36 columns by 24 rows here), runs the deck on a draw of
# them and writes each drawn square as windowN.gds with every shape that touches the square grown by 0.6 um,
# plus the nearest tap cell. A marker counts only where it touches the square itself.

import glob
import math
import os
import re

import pya

WINDOW_UM, MARGIN_UM = 10.0, 0.6
GDS_LAYERS = {"M1": 19, "V1": 21, "M2": 20, "V2": 25, "M3": 30, "V3": 35, "M4": 40}


def say(text):
    print(f"drc_windows: {text}", flush=True)


def edges(low, high, count):
    return [low + (high - low) * index / count for index in range(count + 1)]


def touching(low, high, cuts, margin):
    """Indices of the equal intervals between cuts that, grown by margin, touch [low, high]."""
    step = cuts[1] - cuts[0]
    first = max(0, math.ceil((low - margin - cuts[0]) / step) - 1)
    last = min(len(cuts) - 2, math.floor((high + margin - cuts[0]) / step))
    return range(first, last + 1)


def find_square(layout, top, xs, ys):
    """The square whose grown zone touches the most shapes of a window file, with the runner-up's count."""
    counts = {}
    total = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == 235:
            continue
        for shape in top.shapes(index).each():
            box = shape.dbbox()
            total += 1
            for column in touching(box.left, box.right, xs, MARGIN_UM):
                for row in touching(box.bottom, box.top, ys, MARGIN_UM):
                    counts[(column, row)] = counts.get((column, row), 0) + 1
    ranked = sorted(counts.items(), key=lambda item: -item[1])
    return ranked[0][0], ranked[0][1], ranked[1][1] if len(ranked) > 1 else 0, total


def read_shapes(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            if row["change"] == "added":
                rows.append(row)
    return rows


drc_dir = globals().get("drc")
shapes_file = globals().get("shapes")
out = globals().get("out")
if not (drc_dir and shapes_file and out):
    raise SystemExit("drc_windows: give -rd drc=DIR -rd shapes=TSV -rd out=PREFIX")

files = sorted(glob.glob(os.path.join(drc_dir, "window*.gds")), key=lambda path: int(re.search(r"(\d+)\.gds$", path).group(1)))
if not files:
    raise SystemExit(f"drc_windows: no window*.gds in {drc_dir}")
added = read_shapes(shapes_file)
say(f"{len(files)} window files, {len(added)} added shapes")

# Find each file's square
windows = []
die = None
for path in files:
    layout = pya.Layout()
    layout.read(path)
    top = layout.top_cells()[0]
    outline = pya.DBox()
    for shape in top.shapes(layout.layer(235, 0)).each():
        outline += shape.dbbox()
    if die is None:
        die = outline
        columns = math.ceil(die.width() / WINDOW_UM - 1e-9)
        rows = math.ceil(die.height() / WINDOW_UM - 1e-9)
        xs, ys = edges(die.left, die.right, columns), edges(die.bottom, die.top, rows)
        say(f"die {die.left} {die.bottom} {die.right} {die.top} um: {columns} by {rows} squares of "
            f"{xs[1] - xs[0]:.4f} by {ys[1] - ys[0]:.4f} um")
    elif outline != die:
        raise SystemExit(f"drc_windows: {path} has another die outline {outline}")
    (column, row), best, second, total = find_square(layout, top, xs, ys)
    if best == second:
        raise SystemExit(f"drc_windows: {path} fits two squares equally")
    box = pya.DBox(xs[column], ys[row], xs[column + 1], ys[row + 1])
    name = os.path.basename(path)[:-4]

    # Check that the fix's shapes near the square are in the file
    zone = box.enlarged(MARGIN_UM, MARGIN_UM)
    present = 0
    missing = []
    for shape in added:
        rect = pya.DBox(*(float(shape[key]) for key in ("x1_um", "y1_um", "x2_um", "y2_um")))
        if not rect.touches(zone):
            continue
        drawn = pya.Region(top.begin_shapes_rec(layout.layer(GDS_LAYERS[shape["layer"]], 0)))
        if (pya.Region(rect.to_itype(layout.dbu)) - drawn).is_empty():
            present += 1
        else:
            missing.append(shape)
    windows.append((name, column, row, box, total, best, second, present, missing))
    say(f"{name}: column {column}, row {row}, {box.left:.4f} {box.bottom:.4f} {box.right:.4f} {box.top:.4f} um; "
        f"{best} of {total} shapes touch its zone, the next square {second}; fix shapes in the file {present}, "
        f"missing {len(missing)}")

with open(f"{out}windows.tsv", "w") as handle:
    handle.write("window\tcolumn\trow\tx1_um\ty1_um\tx2_um\ty2_um\tshapes\tin_zone\tnext_square\tfix_shapes_in_file\n")
    for name, column, row, box, total, best, second, present, missing in windows:
        handle.write(f"{name}\t{column}\t{row}\t{box.left:.4f}\t{box.bottom:.4f}\t{box.right:.4f}\t{box.top:.4f}\t"
                     f"{total}\t{best}\t{second}\t{present}\n")

# Place each added shape against the windows
with open(f"{out}shapes.tsv", "w") as handle:
    handle.write("net\tlayer\tx1_um\ty1_um\tx2_um\ty2_um\tsquare\tplace\twindow\n")
    for shape in added:
        rect = pya.DBox(*(float(shape[key]) for key in ("x1_um", "y1_um", "x2_um", "y2_um")))
        centre = rect.center()
        column = min(int((centre.x - die.left) / (xs[1] - xs[0])), len(xs) - 2)
        row = min(int((centre.y - die.bottom) / (ys[1] - ys[0])), len(ys) - 2)
        place, where = "outside", "-"
        for name, _, _, box, *_ in windows:
            if rect.inside(box):
                place, where = "inside", name
                break
            if rect.touches(box):
                place, where = "across the edge", name
            elif place == "outside" and rect.touches(box.enlarged(MARGIN_UM, MARGIN_UM)):
                place, where = "margin only", name
        handle.write(f"{shape['net']}\t{shape['layer']}\t{shape['x1_um']}\t{shape['y1_um']}\t{shape['x2_um']}\t"
                     f"{shape['y2_um']}\t{column},{row}\t{place}\t{where}\n")
missing = sum(len(window[8]) for window in windows)
say(f"wrote {out}windows.tsv and {out}shapes.tsv; fix shapes near a window but not in its file: {missing}")
if missing:
    raise SystemExit(1)
