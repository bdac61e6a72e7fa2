#!/bin/bash
# Four-state reset check
set -euo pipefail
cd "$(dirname "$0")/.."

: "${FOUR_STATE_SIM:?FOUR_STATE_SIM names the four-state simulator command (see tools/tools.mk)}"
: "${STDCELL_MODELS:?STDCELL_MODELS names the sequential cell models of the kit}"
work=${FOUR_STATE_DIR:-build/four_state}
patch_file=${1:-}

# Copy the RTL so that a test patch never touches the sources
rm -rf "$work"
mkdir -p "$work/rtl"
cp -r rtl/. "$work/rtl/"
if [[ -n $patch_file ]]; then
    echo "four_state: applying $patch_file"
    patch -s -d "$work" -p1 < "$patch_file"
fi

# List the files, top last
{
    for file in "$work"/rtl/*.sv; do
        [[ $(basename "$file") == euporie_swa.sv ]] || echo "$file"
    done
    echo "$work/rtl/euporie_swa.sv"
    ls "$work"/rtl/macros/*.v
    echo "$STDCELL_MODELS"
    echo tb/reset_x_tb.sv
} > "$work/files.f"

# Run from an unknown start, and fail on any unknown control output
echo "four_state: simulating $(wc -l < "$work/files.f") files"
$FOUR_STATE_SIM ${FOUR_STATE_DEFINES:-} -f "$work/files.f" --top reset_x_tb --seed 1 2>&1 | tee "$work/sim.log"
grep -q '^RESET X PASS$' "$work/sim.log"
