#!/bin/bash
# Clock tree report at each corner
set -uo pipefail

usage() {
    echo "usage: clock_report.sh [-c 'SS FF TT'] [-p SPEF_DIR|SPEF|placement] DEF REPORT" >&2
    exit 2
}

project=$(cd "$(dirname "$0")/.." && pwd)
corners="SS FF TT"
parasitics=""
while getopts "c:p:" option; do
    case $option in
        c) corners=$OPTARG ;;
        p) parasitics=$OPTARG ;;
        *) usage ;;
    esac
done
shift $((OPTIND - 1))
[[ $# -eq 2 ]] || usage
def_file=$(realpath -m "$1")
report=$(realpath -m "$2")

if [[ ! -r $def_file ]]; then
    echo "clock_report: FAIL, cannot read $def_file"
    exit 2
fi
command -v openroad >/dev/null || { echo "clock_report: FAIL, openroad is not on PATH"; exit 2; }

# Take the parasitics that sign-off extracted, else estimate them
default_spefs=$project/build/signoff/euporie_swa/parasitics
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

# Stop the running session too when interrupted
work=$(mktemp -d)
child=""
trap '[[ -n $child ]] && kill "$child" 2>/dev/null; rm -rf "$work"' EXIT
trap 'exit 143' INT TERM
mkdir -p "$(dirname "$report")"
: > "$report"
status=0
for corner in $corners; do
    spef=$(spef_for "$corner")
    if [[ $spef == placement ]]; then
        echo "clock_report: $corner: no extracted SPEF, estimating parasitics from placement"
    elif [[ -f $spef && $spef -ot $def_file ]]; then
        echo "clock_report: $corner: note that $spef is older than $def_file"
    fi

    # Run each corner in a session of its own, with the tool's own chatter kept in a log
    log=${report%.*}_$corner.log
    echo "clock_report: $corner: openroad, log in $log"
    : > "$log"
    CLOCK_CORNER=$corner CLOCK_DEF=$def_file CLOCK_PARASITICS=$spef CLOCK_REPORT=$work/$corner.txt PROJECT_DIR=$project \
        openroad -no_splash -no_init -threads 2 -exit "$project/scripts/clock_report.tcl" > "$log" 2>&1 &
    child=$!
    tail -n +1 -f --pid="$child" "$log" | grep --line-buffered '^clock_report:' &
    wait "$child"
    corner_status=$?
    child=""
    wait
    if [[ -s $work/$corner.txt ]]; then
        tee -a "$report" < "$work/$corner.txt"
        echo >> "$report"
    else
        echo "Corner $corner: FAIL, no results (see $log)" | tee -a "$report"
        tail -5 "$log"
    fi
    if [[ $corner_status -ne 0 ]]; then
        status=1
    fi
done

if [[ $status -eq 0 ]]; then
    echo "clock_report: PASS at $corners, results in $report"
else
    echo "clock_report: FAIL, results in $report"
fi
exit $status
