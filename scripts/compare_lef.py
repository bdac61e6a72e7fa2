#!/usr/bin/env python3
"""Abstract comparison"""

import argparse
import gzip
import sys
import tomllib

SHOWN = 10


class Unusable(Exception):
    """An input that the comparison cannot use."""


def log(message):
    print(f"compare_lef: {message}", flush=True)


def read_macro(path, cell):
    """Return the size, {pin: (direction, use, {(layer, shape)})} and {layer: {shape}} of obstructions."""
    try:
        with (gzip.open(path, "rt") if path.endswith(".gz") else open(path)) as text:
            lines = text.read().splitlines()
    except OSError as error:
        raise Unusable(f"cannot read {path}: {error.strerror}") from error
    size = None
    pins = {}
    obstructions = {}
    inside = False
    pin = None
    section = None
    layer = None
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        if key == "MACRO":
            inside = words[1:2] == [cell]
            continue
        if not inside:
            continue
        if key == "END" and words[1:2] == [cell]:
            break
        if key == "SIZE":
            size = (words[1], words[3])
        elif key == "PIN":
            pin = words[1]
            pins[pin] = ["", "SIGNAL", set()]
            section = "pin"
        elif key == "OBS":
            section = "obs"
        elif key == "END" and section == "pin" and words[1:2] == [pin]:
            section = None
        elif key == "DIRECTION" and section == "pin":
            pins[pin][0] = words[1]
        elif key == "USE" and section == "pin":
            pins[pin][1] = words[1]
        elif key == "LAYER":
            layer = words[1]
        elif key in ("RECT", "POLYGON") and section in ("pin", "obs"):
            try:
                shape = (key, *(round(float(value) * 1000) for value in words[1:] if value != "MASK"))
            except ValueError as error:
                raise Unusable(f"{path}:{number}: cannot read '{line.strip()}'") from error
            if section == "pin":
                pins[pin][2].add((layer, shape))
            else:
                obstructions.setdefault(layer, set()).add(shape)
    if size is None:
        raise Unusable(f"no macro {cell} with a SIZE in {path}")
    return size, pins, obstructions


def extent(shapes):
    """Bounding box in um of a set of shapes."""
    xs = [value for shape in shapes for value in shape[1::2]]
    ys = [value for shape in shapes for value in shape[2::2]]
    return f"x {min(xs) / 1000:.3f} to {max(xs) / 1000:.3f}, y {min(ys) / 1000:.3f} to {max(ys) / 1000:.3f} um"


def shown(shape):
    return f"{shape[0]} " + " ".join(f"{value / 1000:g}" for value in shape[1:])


def main():
    parser = argparse.ArgumentParser(description="Compare the pins and obstructions of two abstracts of a block.")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--reference", required=True, metavar="LEF", help="abstract of the earlier release")
    parser.add_argument("--lef", required=True, help="new abstract")
    parser.add_argument("--frozen", metavar="TOML", help="sign-off configuration whose [frozen] layers must not change")
    parser.add_argument("--frozen-layers", default="", metavar="LAYERS", help="layers whose obstructions must not change")
    parser.add_argument("--reference-name", default="release 1.2", help="how the report names the reference")
    parser.add_argument("--report", required=True, metavar="TXT", help="list of the differences to write")
    options = parser.parse_args()

    try:
        frozen = set(options.frozen_layers.split())
        if options.frozen:
            try:
                with open(options.frozen, "rb") as config:
                    frozen |= set(tomllib.load(config)["frozen"]["layers"])
            except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
                raise Unusable(f"no [frozen] layers in {options.frozen}: {error}") from error
        log(f"frozen layers {' '.join(sorted(frozen))}")
        log(f"reading {options.reference}")
        old_size, old_pins, old_obstructions = read_macro(options.reference, options.cell)
        log(f"reading {options.lef}")
        size, pins, obstructions = read_macro(options.lef, options.cell)
    except Unusable as error:
        log(f"cannot run: {error}")
        return 2

    reference = options.reference_name
    lines = [f"{options.lef} against {options.reference}"]
    failures = []

    # Outline and pins
    if size != old_size:
        failures.append(f"size is {' by '.join(size)} um, {reference}'s is {' by '.join(old_size)} um")
    for name in sorted(set(old_pins) - set(pins)):
        failures.append(f"pin {name} is missing")
    for name in sorted(set(pins) - set(old_pins)):
        failures.append(f"pin {name} is new")
    changed_pins = 0
    for name in sorted(set(pins) & set(old_pins)):
        old_direction, old_use, old_shapes = old_pins[name]
        direction, use, shapes = pins[name]
        if (direction, use) != (old_direction, old_use):
            failures.append(f"pin {name} is {direction} {use}, {reference}'s is {old_direction} {old_use}")
        if shapes != old_shapes:
            changed_pins += 1
            removed, added = old_shapes - shapes, shapes - old_shapes
            failures.append(f"pin {name} has {len(removed)} shapes removed and {len(added)} added")
            lines += [f"  pin {name} removed {layer} {shown(shape)}" for layer, shape in sorted(removed)[:SHOWN]]
            lines += [f"  pin {name} added {layer} {shown(shape)}" for layer, shape in sorted(added)[:SHOWN]]
    lines.append(f"pins: {len(pins)} here, {len(old_pins)} in {reference}, {changed_pins} with other shapes")

    # Obstructions by layer
    lines.append(f"  {'layer':<6} {reference:>12} {'here':>8} {'removed':>8} {'added':>8}  changed area")
    details = []
    changed_layers = []
    for layer in sorted(set(obstructions) | set(old_obstructions)):
        old_shapes = old_obstructions.get(layer, set())
        shapes = obstructions.get(layer, set())
        removed, added = old_shapes - shapes, shapes - old_shapes
        area = extent(removed | added) if removed or added else "none"
        lines.append(f"  {layer:<6} {len(old_shapes):>12} {len(shapes):>8} {len(removed):>8} {len(added):>8}  {area}")
        if not removed and not added:
            continue
        changed_layers.append(layer)
        if layer in frozen:
            failures.append(f"{layer} obstructions differ ({len(removed)} removed, {len(added)} added), "
                            f"but {layer} is frozen")
        details += [f"  {layer} removed {shown(shape)}" for shape in sorted(removed)[:SHOWN]]
        details += [f"  {layer} added {shown(shape)}" for shape in sorted(added)[:SHOWN]]
        if len(removed) > SHOWN or len(added) > SHOWN:
            details.append(f"  {layer}: only the first {SHOWN} of each are listed")
    lines += details

    if failures:
        lines += [f"FAIL {failure}" for failure in failures]
    elif changed_layers:
        lines.append(f"PASS, pins identical, obstructions differ on {' '.join(changed_layers)} only, none frozen")
    else:
        lines.append("PASS, pins and obstructions identical")
    try:
        with open(options.report, "w") as report:
            report.write("".join(f"{line}\n" for line in lines))
    except OSError as error:
        log(f"cannot run: cannot write {options.report}: {error.strerror}")
        return 2
    for line in lines:
        print(line, flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
