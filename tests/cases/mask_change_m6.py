#!/usr/bin/env python3
"""Bad input for the mask change list: the fixed layout with an M6 wire added to one of the fix's nets."""

import sys

source, target = sys.argv[1], sys.argv[2]
lines = open(source).read().split("\n")
for index, line in enumerate(lines):
    if line.strip().startswith("- eco_read_2_or "):
        end = index
        while not lines[end].rstrip().endswith(";"):
            end += 1
        lines[end] = lines[end].rstrip()[:-1].rstrip()
        lines.insert(end + 1, "      NEW M6 ( 150000 140000 ) ( 152000 * ) ;")
        break
else:
    sys.exit("mask_change_m6: no net eco_read_2_or in " + source)
open(target, "w").write("\n".join(lines))
print(f"mask_change_m6: wrote {target} with an M6 wire on eco_read_2_or")
