#!/bin/bash
# Clock tree report at each corner
set -uo pipefail

usage() {
    echo "usage: clock_report.sh [-c 'SS FF TT'] [-m 'func shift'] [-p SPEF_DIR|SPEF|placement] [-n 'NET ...'] [-j SESSIONS] DEF REPORT" >&2
    exit 2
}

project=$(cd "$(dirname "$0")/.." && pwd)
corners="SS FF TT"
modes="func shift"
parasitics=""
nets=""
sessions=0
while getopts "c:m:p:n:j:" option; do
    case $option in
        c) corners=$OPTARG ;;
        m) modes=$OPTARG ;;
        p) parasitics=$OPTARG ;;
        n) nets=$OPTARG ;;
        j) sessions=$OPTARG ;;
        *) usage ;;
    esac
done
shift $((OPTIND - 1))
[[ $# -eq 2 && $sessions =~ ^[0-9]+$ ]] || usage
def_file=$(realpath -m "$1")
report=$(realpath -m "$2")

if [[ ! -r $def_file ]]; then
    echo "clock_report: FAIL, cannot read $def_file"
    exit 2
fi
command -v openroad >/dev/null || { echo "clock_report: FAIL, openroad is not on PATH"; exit 2; }

# Take the parasitics that sign-off extracted, else estimate them
default_spefs=$project/build/signoff/euporie_swa_1g5/parasitics
spef_for() {
    local corner=$1
    if [[ -z $parasitics ]]; then
        if [[ -r $default_spefs/$corner.spef ]]; then
            echo "$default_spefs/$corner.spef"
        else
            echo placement
        fi
    elif [[ $parasitics == placement ]]; then
        echo placement
    elif [[ -f $parasitics ]]; then
        realpath "$parasitics"
    else
        realpath -m "$parasitics/$corner.spef"
    fi
}

# Stop the running sessions too when interrupted
work=$(mktemp -d)
children=()
trap 'for child in "${children[@]}"; do kill "$child" 2>/dev/null; done; rm -rf "$work"' EXIT
trap 'exit 143' INT TERM
mkdir -p "$(dirname "$report")"
: > "$report"

# Start one session for each corner and mode, side by side, with the tool's own chatter kept in a log
runs=()
for corner in $corners; do
    spef=$(spef_for "$corner")
    if [[ $spef == placement ]]; then
        echo "clock_report: $corner: no extracted SPEF, estimating parasitics from placement"
    elif [[ -f $spef && $spef -ot $def_file ]]; then
        echo "clock_report: $corner: note that $spef is older than $def_file"
    fi
    for mode in $modes; do
        # Wait for a free slot when the sessions are limited
        while (( sessions > 0 && $(jobs -rp | wc -l) >= sessions )); do
            sleep 2
        done
        log=${report%.*}_${corner}_$mode.log
        echo "clock_report: $corner $mode: openroad, log in $log"
        CLOCK_CORNER=$corner CLOCK_MODE=$mode CLOCK_DEF=$def_file CLOCK_PARASITICS=$spef CLOCK_NETS=$nets CLOCK_REPORT=$work/${corner}_$mode.txt \
            PROJECT_DIR=$project openroad -no_splash -no_init -threads 2 -exit "$project/scripts/clock_report.tcl" > "$log" 2>&1 &
        children+=($!)
        runs+=("$corner $mode $! $log")
    done
done

# Collect each session's results in order
status=0
for run in "${runs[@]}"; do
    read -r corner mode child log <<< "$run"
    wait "$child"
    run_status=$?
    grep '^clock_report:.*FAIL' "$log" || true
    if [[ -s $work/${corner}_$mode.txt ]]; then
        tee -a "$report" < "$work/${corner}_$mode.txt"
        echo >> "$report"
    else
        echo "Corner $corner, mode $mode: FAIL, no results (see $log)" | tee -a "$report"
        tail -5 "$log"
    fi
    if [[ $run_status -ne 0 ]]; then
        status=1
    fi
done
children=()

if [[ $status -eq 0 ]]; then
    echo "clock_report: PASS at $corners in $modes, results in $report"
else
    echo "clock_report: FAIL, results in $report"
fi
exit $status
