#!/usr/bin/env python3
"""M7 reservation check of a routed DEF: no signal wire or via on M7 inside a reserved band."""

import re
import sys

# Half width of a signal wire on M7 and of the M7 enclosure of VIA67, in database units of 1 nm
HALF_WIDTH = 16

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def bands_of(path):
    """The x ranges of the M7 obstructions."""
    bands = []
    inside = False
    with open(path) as text:
        for line in text:
            if line.startswith("BLOCKAGES"):
                inside = True
            elif line.startswith("END BLOCKAGES"):
                break
            elif inside:
                match = re.search(r"LAYER M7 .*RECT \( (-?\d+) -?\d+ \) \( (-?\d+) -?\d+ \)", line)
                if match:
                    bands.append((int(match.group(1)), int(match.group(2))))
    return sorted(bands)


def m7_shapes(path):
    """Yield (net, x low, x high) of each M7 wire, patch and VIA67 of the signal nets."""
    inside = False
    net = None
    with open(path) as text:
        for line in text:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                return
            if not inside:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                net = stripped.split()[1]
            match = re.match(r"(?:\+ ROUTED|NEW) (M6|M7)\b(.*)", stripped)
            if not match:
                continue
            layer, rest = match.groups()
            points = POINT.findall(rest)
            if not points:
                continue
            x0 = int(points[0][0])
            if layer == "M6":
                if rest.rstrip(" ;\n").endswith("VIA67"):
                    yield net, x0 - HALF_WIDTH, x0 + HALF_WIDTH
                continue
            patch = re.search(r"RECT \( (-?\d+) -?\d+ (-?\d+) -?\d+ \)", rest)
            if patch:
                yield net, x0 + int(patch.group(1)), x0 + int(patch.group(2))
                continue
            xs = [x0] + [int(x) for x, _ in points[1:] if x != "*"]
            yield net, min(xs) - HALF_WIDTH, max(xs) + HALF_WIDTH


def main(path):
    bands = bands_of(path)
    print(f"M7 bands: {len(bands)} in {path}")
    if not bands:
        print("check_m7_bands: FAIL, the DEF has no M7 obstructions to check against")
        return 1
    shapes = 0
    intruders = []
    for net, low, high in m7_shapes(path):
        shapes += 1
        for band_low, band_high in bands:
            if low < band_high and band_low < high:
                intruders.append((net, low, high))
                break
    print(f"M7 signal shapes: {shapes}, inside a band: {len(intruders)}")
    for net, low, high in intruders[:20]:
        print(f"  FAIL  {net} on M7 from x {low / 1000:.3f} to {high / 1000:.3f} um")
    if intruders:
        print("check_m7_bands: failed")
        return 1
    print("check_m7_bands: passed")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: check_m7_bands.py ROUTED.def")
    sys.exit(main(sys.argv[1]))
