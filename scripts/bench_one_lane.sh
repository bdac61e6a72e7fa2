#!/bin/sh
# One-lane bench run
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
out=$(mkdir -p "${ONE_LANE_DIR:-$root/build/one_lane}" && cd "${ONE_LANE_DIR:-$root/build/one_lane}" && pwd)
patch=${1:-}

# Copy the RTL and apply the patch
rm -rf "$out/rtl" "$out/obj"
cp -r "$root/rtl" "$out/rtl"
if [ -n "$patch" ]; then
  echo "one lane: applying $patch"
  (cd "$out" && patch -p1 -s -i "$root/$patch")
fi

# Build with LANES = 1. The sign-off bench may not override parameters, so
# this run has a simulator build of its own.
echo "one lane: building in $out"
files=""
for unit in $(python3 -c "import json; print(' '.join(json.load(open('$root/design.json'))['files']))"); do
  files="$files $out/$unit"
done
cd "$root"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -DEUPORIE_SWA_LANES=1 --x-initial unique --x-assign unique -O1 -j 4 \
  --Mdir "$out/obj" --top-module euporie_swa_tb -o bench -Imodel -Itb \
  rtl/macros/*.v tb/cells_sim.sv $files model/swa_model_pkg.sv tb/euporie_swa_tb.sv > "$out/build.log" 2>&1 \
  || { echo "one lane: build failed, see $out/build.log"; exit 1; }

# Run the one_lane test
echo "one lane: running +test=one_lane +seed=11"
"$out/obj/bench" +verilator+seed+1 +verilator+rand+reset+2 +test=one_lane +seed=11 +period_ns=0.7407 > "$out/run.log" 2>&1 || true
grep '^FIGURE' "$out/run.log" || true
last=$(grep -E 'BENCH (PASS|FAIL)' "$out/run.log" | tail -1)
echo "one lane: ${last:-no verdict}"
[ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$out/run.log"
