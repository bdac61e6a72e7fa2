#!/bin/bash
# Equivalence of a netlist to the RTL
set -eEuo pipefail
trap 'echo "equivalence: failed at line $LINENO, no proof" >&2; exit 2' ERR

if [[ $# -ne 2 ]]; then
    echo "usage: $0 NETLIST OUTDIR" >&2
    exit 2
fi
if [[ ! -f $1 ]]; then
    echo "equivalence: no netlist $1" >&2
    exit 2
fi
project=$(cd "$(dirname "$0")/.." && pwd -P)
netlist=$(realpath "$1")
outdir=$(realpath -m "$2")
threads=${EQUIVALENCE_THREADS:-4}
budget=${EQUIVALENCE_BUDGET_S:-1800}
scan_outputs=scan_out

# Check tools
for tool in gatesyn eqcheck python3 make timeout; do
    command -v "$tool" >/dev/null || { echo "equivalence: missing tool $tool" >&2; exit 2; }
done

# Read the design description, the derivative's where given
design_file=${EQUIVALENCE_DESIGN:-design.json}
design() {
    python3 -c 'import json, sys; print(eval(sys.argv[2], {"d": json.load(open(sys.argv[1]))}))' \
        "$project/$design_file" "$1"
}
top=$(design 'd["top"]')
rtl_files=$(design '" ".join(d["files"])')
defines=$(design '" ".join(d.get("defines") or [])')
macros=$(design '" ".join(d["macros"])')
clocks=$(design '" ".join(c["port"] for c in d["clocks"])')

# Take the synthesis libraries, unless given
if [[ -z ${EQUIVALENCE_LIBS:-} ]]; then
    EQUIVALENCE_LIBS=$(make -s --no-print-directory -C "$project" \
        --eval 'print-synth-libs: ; @echo $(SYNTH_LIBS)' print-synth-libs)
fi
libraries=()
for library in $EQUIVALENCE_LIBS; do
    libraries+=("$(realpath -e "$library")")
done
[[ ${#libraries[@]} -gt 0 ]]

# Clear the results of an earlier run
# The tool refuses inputs in its working folder and paths through links, so
# they go one folder below the resolved OUTDIR.
mkdir -p "$outdir"
rm -rf "$outdir/inputs"
rm -f "$outdir"/{job.yaml,report.json,eqcheck.log,eqcheck.out,result}
mkdir "$outdir/inputs"
echo "equivalence: $netlist against $top, results in $outdir"

# Write the reference without the scan outputs
echo "equivalence: writing the reference from $(wc -w <<< "$rtl_files") RTL files"
reference_options=(--top "$top" --ignore-assertions --findings "$outdir/inputs/reference.findings")
for library in "${libraries[@]}"; do
    reference_options+=(--lib "$library")
done
for macro in $macros; do
    reference_options+=(--blackbox "$macro")
done
for port in $scan_outputs; do
    reference_options+=(--remove-port "$port")
done
for define in $defines; do
    reference_options+=(-D "$define")
done
cd "$project"
gatesyn ref "${reference_options[@]}" -o "$outdir/inputs/reference.v" $rtl_files \
    > "$outdir/inputs/reference.log" 2>&1 || { cat "$outdir/inputs/reference.log" >&2; false; }
[[ -s $outdir/inputs/reference.v && -f $outdir/inputs/reference.v.boxes ]]

# Copy the netlist without the scan outputs
# Each port leaves the top module's port list and its declaration becomes a
# wire, so that the cells that drive it stay connected.
echo "equivalence: copying the netlist without $scan_outputs"
python3 - "$netlist" "$outdir/inputs/netlist.v" "$top" $scan_outputs <<'EOF'
import re, sys

source, target, top, *ports = sys.argv[1:]
text = open(source).read()
header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
if not header:
    sys.exit(f"no module {top} in {source}")
names = [name.strip() for name in header.group(1).split(",")]
for port in ports:
    if port not in names:
        sys.exit(f"no port {port} on {top}")
kept = ", ".join(name for name in names if name not in ports)
body_end = text.index("endmodule", header.end())
body = text[header.end():body_end]
for port in ports:
    output = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    wire = re.compile(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;", re.M)
    if len(output.findall(body)) != 1:
        sys.exit(f"no single output declaration of {port}")
    body = output.sub("" if wire.search(body) else r"\1wire\2" + port + ";", body)
open(target, "w").write(text[:header.start()] + f"module {top}({kept});" + body + text[body_end:])
EOF

# Copy the synthesis stages as hints, when given
# They tell the checker the fate of each register, such as the RTL's equal
# registers that the golden keeps apart and synthesis joins.
hints=none
if [[ -n ${EQUIVALENCE_STAGES:-} ]]; then
    [[ -f $EQUIVALENCE_STAGES/hints.lec ]] || { echo "equivalence: no hints.lec in $EQUIVALENCE_STAGES" >&2; exit 2; }
    cp -r "$EQUIVALENCE_STAGES" "$outdir/inputs/stages"
    hints="['inputs/stages']"
    echo "equivalence: hints from $EQUIVALENCE_STAGES"
fi

# Write the job
liberty_list=$(printf "'%s', " "${libraries[@]}")
clock_list=$(printf "'%s', " $clocks)
sed -e "s|@TOP@|$top|g" \
    -e "s|@LIBERTY@|${liberty_list%, }|" \
    -e "s|@CLOCKS@|${clock_list%, }|" \
    -e "s|@THREADS@|$threads|" \
    -e "s|@BUDGET@|$budget|" \
    -e "s|@HINTS@|$hints|" \
    "$project/tools/equivalence.yaml.in" > "$outdir/job.yaml"
if grep -n '@[A-Z]*@' "$outdir/job.yaml"; then
    exit 2
fi

# Prove
# The outer limit only catches a hang, as the job's budget ends a search first.
echo "equivalence: proving with $threads threads, at most $budget s"
cd "$outdir"
status=0
timeout $((budget + 300)) eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -i 'verdict' eqcheck.out || tail -n 20 eqcheck.out
trap - ERR
verdict=$(python3 -c '
import json
report = json.load(open("report.json"))
print(report["verdict"])
print("equivalence: %.0f s, peak %s MB" % (report["resources"]["wall_s"], report["resources"]["peak_rss_mb"]))
' 2>/dev/null) || verdict=none
sed -n 2p <<< "$verdict"

# Pass only on a proof
# Exit 1 is a difference, 2 anything else: no answer, a refused input, or a
# missing tool or file.
if [[ $status -eq 0 && $(head -n 1 <<< "$verdict") == EQUIVALENT ]]; then
    echo equivalent > result
    echo "equivalence: PASS"
    exit 0
elif [[ $status -eq 1 ]]; then
    echo different > result
    echo "equivalence: FAIL, the netlist differs from the RTL (see eqcheck.log)"
    exit 1
fi
echo "no proof" > result
echo "equivalence: FAIL, no proof (exit $status, see eqcheck.out)"
exit 2
