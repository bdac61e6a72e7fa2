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

# Turn the first AND2x2_ASAP7_75t_R into an OR2x2, which has the same pins
sed '0,/^\( *\)AND2x2_ASAP7_75t_R /s//\1OR2x2_ASAP7_75t_R /' "$netlist" > "$damaged"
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
