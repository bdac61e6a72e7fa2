#!/usr/bin/env python3
"""Outline of the core from the synthesized cell area."""

import math
import re
import sys

TARGET_UTILIZATION = 0.62
ASPECT = 1.5
MACRO_AREA = 12 * 33.25 * 84.0 + 2 * 8.36 * 42.0 + 2 * 33.25 * 46.8 + 2 * 16.72 * 84.0
SCAN_GROWTH = 0.3645 - 0.2916
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
MARGIN = 2.7
BAND_WIDTH = 96 * 0.064


def main(report):
    cells = 0.0
    flops = 0
    with open(report) as handle:
        for line in handle:
            match = re.match(r"\s*(\d+)\s+([\d.]+)\s+(\S+)\s*$", line)
            if not match or match.group(3) == "cells" or match.group(3).startswith("fake"):
                continue
            cells += float(match.group(2))
            if match.group(3).startswith("DFFHQN"):
                flops += int(match.group(1))
    placed = cells + flops * SCAN_GROWTH
    print(f"synthesized cell area {cells:.1f} um2, {flops} flops, {placed:.1f} um2 with scan flops")
    print(f"memories {MACRO_AREA:.1f} um2")

    core_area = (placed + MACRO_AREA) / TARGET_UTILIZATION
    width = math.sqrt(ASPECT * core_area)
    print(f"core at {TARGET_UTILIZATION:.0%}: {core_area:.0f} um2, {width:.1f} x {width / ASPECT:.1f} um")

    # Round the die to whole reservation bands, then the core to sites and rows
    bands = round((width + 2 * MARGIN) / BAND_WIDTH)
    die_width = bands * BAND_WIDTH
    sites = math.floor((die_width - 2 * MARGIN) / SITE_WIDTH + 1e-6)
    core_width = sites * SITE_WIDTH
    rows = round(core_width / ASPECT / ROW_HEIGHT)
    core_height = rows * ROW_HEIGHT
    utilization = (placed + MACRO_AREA) / (core_width * core_height)
    print(f"die {die_width:.3f} x {core_height + 2 * MARGIN:.3f} um ({bands} bands)")
    print(f"core {core_width:.3f} x {core_height:.3f} um ({sites} sites, {rows} rows), "
          f"{core_width / core_height:.4f}:1, {utilization:.1%}")
    print(f"DIE_AREA = 0 0 {die_width:.3f} {core_height + 2 * MARGIN:.3f}")
    print(f"CORE_AREA = {MARGIN} {MARGIN} {MARGIN + core_width:.3f} {MARGIN + core_height:.3f}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: outline.py CELL_REPORT")
    main(sys.argv[1])
