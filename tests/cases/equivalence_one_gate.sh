#!/bin/bash
# Equivalence check against one changed gate
set -euo pipefail
cd "$(dirname "$0")/../.."

if [[ $# -ne 2 ]]; then
    echo "usage: $0 NETLIST OUTDIR" >&2
    exit 2
fi
netlist=$1
outdir=$2
mkdir -p "$outdir"
damaged=$(realpath -m "$outdir/damaged.v")

# Turn the AND gate in front of the csr_ack port buffer into an OR, which has the same pins, so that the
# difference reaches a port
python3 - "$netlist" "$damaged" <<'EOF2'
import re, sys
source, target = sys.argv[1:]
text = open(source).read()
cells = re.findall(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", text, re.M | re.S)
drivers = {}
for cell, name, pins in cells:
    for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins):
        if pin == "Y":
            drivers[net.strip()] = (cell, name, pins)
cell, name, pins = drivers["csr_ack"]
net = dict(re.findall(r"\.(\w+)\(([^()]*)\)", pins))["A"].strip()
cell, name, pins = drivers[net]
if not re.fullmatch(r"AND2x\d+_ASAP7_75t_\w+", cell):
    sys.exit(f"equivalence_one_gate: the csr_ack buffer is driven by {cell}, not an AND2")
pattern = re.compile(r"^(\s*)" + re.escape(cell) + r"(\s+" + re.escape(name) + r"\s*\()", re.M)
text, count = pattern.subn(lambda m: m.group(1) + cell.replace("AND2", "OR2") + m.group(2), text)
if count != 1:
    sys.exit(f"equivalence_one_gate: {count} matches of {name}")
open(target, "w").write(text)
EOF2
changed=$(diff "$netlist" "$damaged" | grep -c '^>' || true)
if [[ $changed -ne 1 ]]; then
    echo "equivalence_one_gate: $changed lines changed, expected 1" >&2
    exit 1
fi
echo "equivalence_one_gate: changed $(diff "$netlist" "$damaged" | grep '^>' | sed 's/^> *//')"

# Expect a difference, not only a failure
status=0
tools/equivalence.sh "$damaged" "$outdir/check" || status=$?
if [[ $status -eq 1 ]]; then
    echo "equivalence_one_gate: PASS, the check found the changed gate"
    exit 0
fi
echo "equivalence_one_gate: FAIL, the check ended with $status, expected 1 (a difference)"
exit 1
