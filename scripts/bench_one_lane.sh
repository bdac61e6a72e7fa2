#!/bin/sh
# One-lane bench run
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
out=$(mkdir -p "${ONE_LANE_DIR:-$root/build/one_lane}" && cd "${ONE_LANE_DIR:-$root/build/one_lane}" && pwd)
patch=${1:-}

# Copy the RTL and apply the patch
rm -rf "$out/rtl"
cp -r "$root/rtl" "$out/rtl"
if [ -n "$patch" ]; then
  echo "one lane: applying $patch"
  (cd "$out" && patch -p1 -s -i "$root/$patch")
fi

# Build and run with LANES = 1. The sign-off bench may not override parameters, so this run has a simulator
# build of its own, with the commands of tools/sim.mk.
: "${BENCH_SIM:?the simulator command is not set, run through make}"
echo "one lane: simulating in $out"
files=""
for unit in $(python3 -c "import json; print(' '.join(json.load(open('$root/design.json'))['files']))"); do
  files="$files $out/$unit"
done
cd "$root"
echo "one lane: running +test=one_lane +seed=11"
$BENCH_SIM ${BENCH_SIM_DEFINE}EUPORIE_SWA_LANES=1 $BENCH_SIM_TOP euporie_swa_tb ${BENCH_SIM_INCLUDE}model ${BENCH_SIM_INCLUDE}tb \
  rtl/macros/*.v tb/cells_sim.sv $files model/swa_model_pkg.sv tb/euporie_swa_tb.sv \
  +test=one_lane +seed=11 +period_ns=0.7407 > "$out/run.log" 2>&1 || true
grep '^FIGURE' "$out/run.log" || true
last=$(grep -E 'BENCH (PASS|FAIL)' "$out/run.log" | tail -1)
echo "one lane: ${last:-no verdict}"
[ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$out/run.log"
