#!/bin/bash
# Bench runs with the RTL probes
set -euo pipefail
cd "$(dirname "$0")/.."

: "${BENCH_SIM:?the simulator command is not set, run through make}"
work=${PROBES_DIR:-build/probes}
at_once=${PROBES_JOBS:-2}
source_dir=.
design_file=${PROBES_DESIGN:-design.json}
patch_file=
if [[ ${1:-} == --patch ]]; then
    patch_file=$2
    shift 2
fi
if [[ ! -f $source_dir/$design_file ]]; then
    echo "probes: FAIL, $source_dir/$design_file is missing"
    exit 1
fi

# Copy the sources and patch the copy when a test patch is given
rm -rf "$work"
mkdir -p "$work"
sources=$source_dir
if [[ -n $patch_file ]]; then
    echo "probes: applying $patch_file to a copy of rtl/, tb/ and model/"
    mkdir -p "$work/src"
    cp -r rtl tb model "$work/src/"
    patch -s -d "$work/src" -p1 --fuzz=0 --no-backup-if-mismatch < "$patch_file"
    sources=$work/src
fi

# Read the design, the bench files and the runs
python3 - "$source_dir" "$design_file" "$sources" "$work" "$@" <<'EOF'
import json, os, sys
source_dir, design_file, sources, work, wanted = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5:]
design = json.load(open(os.path.join(source_dir, design_file)))

def place(path):
    # the memory models stay in place; the rest comes from the (patched) copy
    if path.startswith("rtl/macros/") or sources == source_dir:
        return path
    return os.path.join(sources, path)

with open(os.path.join(work, "files.txt"), "w") as out:
    for path in design["files"] + design["bench"]["files"]:
        out.write(place(path) + "\n")
runs = []
for plusargs in design["bench"]["plusargs"]:
    words = dict(word[1:].split("=", 1) for word in plusargs.split())
    runs.append((words["test"], plusargs))
names = [name for name, _ in runs]
missing = [name for name in wanted if name not in names]
if missing or not runs:
    sys.exit(f"probes: FAIL, no run {' '.join(missing)} in {design_file}'s bench.plusargs")
with open(os.path.join(work, "runs.txt"), "w") as out:
    for name, plusargs in runs:
        if not wanted or name in wanted:
            out.write(f"{name}\t{plusargs}\n")
with open(os.path.join(work, "top.txt"), "w") as out:
    out.write(design["bench"]["top"] + "\n")
with open(os.path.join(work, "defines.txt"), "w") as out:
    out.write("".join(define + "\n" for define in design.get("defines") or []))
EOF
mapfile -t files < "$work/files.txt"
for file in "${files[@]}"; do
    [[ -f $file ]] || { echo "probes: FAIL, $file is missing"; exit 1; }
done
top=$(< "$work/top.txt")
mapfile -t design_defines < "$work/defines.txt"
defines=()
for define in "${design_defines[@]}"; do
    defines+=("${BENCH_SIM_DEFINE}$define")
done

seconds_since() {
    awk -v from="$1" -v to="$EPOCHREALTIME" 'BEGIN { printf "%.1f", to - from }'
}

# Run one test and leave its verdict beside its log. The bench's default clock period is the design file's, so no
# +period_ns is given and each run matches the sign-off's apart from the define.
run_test() {
    local name=$1 plusargs=$2
    local folder=$work/$name
    local status=0 start=$EPOCHREALTIME verdict last probes errors
    mkdir -p "$folder"
    timeout 600 $BENCH_SIM ${BENCH_SIM_DEFINE}EUPORIE_SWA_RTL_PROBES "${defines[@]}" $BENCH_SIM_TOP "$top" \
        "${BENCH_SIM_INCLUDE}$sources/model" "${BENCH_SIM_INCLUDE}$sources/tb" \
        rtl/macros/*.v "$sources/tb/cells_sim.sv" "${files[@]}" $plusargs > "$folder/run.log" 2>&1 || status=$?
    last=$(grep -E '^BENCH (PASS|FAIL)' "$folder/run.log" | tail -1 || true)
    probes=$(grep -c 'inside the core, expected' "$folder/run.log" || true)
    errors=$(grep -c 'ERROR:' "$folder/run.log" || true)
    if [[ $last == "BENCH PASS" && $status -eq 0 && $errors -eq 0 ]]; then
        verdict=PASS
    elif [[ $status -eq 124 ]]; then
        verdict="FAIL, no verdict after 600 s"
    else
        verdict="FAIL, ${last:-no verdict}, $errors errors, $probes from the probes, exit $status"
    fi
    verdict="$verdict ($(seconds_since "$start") s)"
    echo "$verdict" > "$folder/verdict"
    echo "probes: $name $verdict"
}

# Run side by side
mapfile -t runs < "$work/runs.txt"
echo "probes: ${#runs[@]} runs from $sources, $at_once at once, logs in $work"
start=$EPOCHREALTIME
for run in "${runs[@]}"; do
    while (( $(jobs -rp | wc -l) >= at_once )); do
        wait -n || true
    done
    echo "probes: starting ${run#*$'\t'}"
    run_test "${run%%$'\t'*}" "${run#*$'\t'}" &
done
wait

# Summarize in list order
passed=0
failed=0
for run in "${runs[@]}"; do
    name=${run%%$'\t'*}
    verdict=$(cat "$work/$name/verdict" 2>/dev/null || echo "FAIL, the run left no verdict")
    if [[ $verdict == PASS* ]]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
    printf 'probes: %-12s %s\n' "$name" "$verdict"
done
echo "probes: $passed of ${#runs[@]} runs passed in $(seconds_since "$start") s"
[[ $failed -eq 0 ]]
