#!/usr/bin/env python3
"""Mutant equivalence proof against the original RTL"""

import argparse
import json
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
CELLS = ROOT / "scripts" / "proofs" / "cells.v"
GATE_CELL = "ICGx1_ASAP7_75t_R"
GOLD = "u_gold"
GATE = "u_gate"
MACRO_CELLS = ("fakeram7_256x256", "fakeram7_256x32", "fakeram7_64x256", "fakeram_256x128")


def fail(text):
    print(f"PROOF ERROR: {text}", flush=True)
    sys.exit(2)


def run(command, cwd, log, timeout):
    print(f"  {' '.join(command[:2])} ... (log {log.name})", flush=True)
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} ran past {timeout} s")
    return result.returncode


# Copy the RTL, apply the mutant and give every module of the copy a suffix
def make_mutant(patch, work):
    copy = work / "mutant"
    shutil.rmtree(copy, ignore_errors=True)
    copy.mkdir(parents=True)
    shutil.copytree(ROOT / "rtl", copy / "rtl")
    result = subprocess.run(["patch", "-p1", "-s", "-i", str(patch)], cwd=copy, capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"patch {patch} does not apply: {result.stdout}{result.stderr}")
    names = set()
    for path in (copy / "rtl").glob("*.sv"):
        names.update(re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M))
    pattern = re.compile(r"\b(" + "|".join(sorted(names)) + r")\b")
    for path in (copy / "rtl").glob("*.sv"):
        path.write_text(pattern.sub(r"\1_mutant", path.read_text()))
    return copy / "rtl"


# First bit number that no net or cell uses
def free_bit(module):
    used = [b for net in module["netnames"].values() for b in net["bits"]]
    used += [b for cell in module["cells"].values() for pin in cell["connections"].values() for b in pin]
    return 1 + max(b for b in used if isinstance(b, int))


# Turn each gated register into an enabled register on the free-running clock,
# and let the gold and mutant copies of a macro share one read port
def rewrite(netlist, top):
    design = json.loads(netlist.read_text())
    module = design["modules"][top]
    cells = module["cells"]
    next_bit = free_bit(module)

    gates = {}
    for name, cell in list(cells.items()):
        if cell["type"] != GATE_CELL:
            continue
        pins = cell["connections"]
        if pins["SE"] != ["0"]:
            fail(f"clock gate {name} has its test enable driven; tie scan_en to 0 in the harness")
        gates[pins["GCLK"][0]] = (pins["CLK"][0], pins["ENA"][0])
        del cells[name]

    converted = 0
    for name, cell in list(cells.items()):
        clock = cell["connections"].get("CLK")
        if not clock or clock[0] not in gates:
            continue
        if cell["type"] != "$dff":
            fail(f"{name} is a {cell['type']} on a gated clock")
        base, enable = gates[clock[0]]
        data = cell["connections"]["D"]
        state = cell["connections"]["Q"]
        held = list(range(next_bit, next_bit + len(data)))
        next_bit += len(data)
        cells[name + "$gate_mux"] = {
            "hide_name": 1, "type": "$mux", "parameters": {"WIDTH": f"{len(data):032b}"},
            "attributes": {}, "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
            "connections": {"A": state, "B": data, "S": [enable], "Y": held},
        }
        cell["connections"]["D"] = held
        cell["connections"]["CLK"] = [base]
        converted += 1
    for name, cell in cells.items():
        if cell["type"] in MACRO_CELLS:
            continue
        for pin in cell["connections"].values():
            if any(b in gates for b in pin):
                fail(f"{name} still uses a gated clock")

    shared = {}
    for name, cell in list(cells.items()):
        if cell["type"] not in MACRO_CELLS:
            continue
        place = name.split(".", 1)[1] if "." in name else name
        port = "macro_" + re.sub(r"\W", "_", place) + "_rd_out"
        if port not in shared:
            shared[port] = cell["connections"]["rd_out"]
            module["ports"][port] = {"direction": "input", "bits": shared[port]}
        else:
            for a, b in zip(shared[port], cell["connections"]["rd_out"]):
                cells[f"{name}$share{a}"] = {
                    "hide_name": 1, "type": "$pos",
                    "parameters": {"A_SIGNED": "0", "A_WIDTH": f"{1:032b}", "Y_WIDTH": f"{1:032b}"},
                    "attributes": {}, "port_directions": {"A": "input", "Y": "output"},
                    "connections": {"A": [a], "Y": [b]},
                }
        del cells[name]

    netlist.write_text(json.dumps(design))
    print(f"  {converted} gated registers moved to enables, {len(gates)} clock gates, "
          f"{len(shared)} shared macro read ports", flush=True)


# Assert that every register of the gold copy equals its namesake in the
# mutant copy, except those the harness relates by hand
def match_registers(netlist, top, differ):
    design = json.loads(netlist.read_text())
    module = design["modules"][top]
    cells = module["cells"]
    next_bit = free_bit(module)
    state = set()
    for cell in cells.values():
        if cell["type"] == "$dff":
            state.update(cell["connections"]["Q"])

    pattern = re.compile(differ) if differ else None
    matched = skipped = 0
    for name, net in sorted(module["netnames"].items()):
        if not name.startswith(GOLD + "."):
            continue
        place = name[len(GOLD) + 1:]
        other = module["netnames"].get(f"{GATE}.{place}")
        if other is None or len(other["bits"]) != len(net["bits"]):
            continue
        if not all(b in state for b in net["bits"] + other["bits"]):
            continue
        if pattern and pattern.fullmatch(place):
            skipped += 1
            continue
        width = len(net["bits"])
        cells[f"lemma_{place}$eq"] = {
            "hide_name": 1, "type": "$eq",
            "parameters": {"A_SIGNED": "0", "B_SIGNED": "0", "A_WIDTH": f"{width:032b}",
                           "B_WIDTH": f"{width:032b}", "Y_WIDTH": f"{1:032b}"},
            "attributes": {}, "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": net["bits"], "B": other["bits"], "Y": [next_bit]},
        }
        cells[f"lemma_{place}"] = {
            "hide_name": 0, "type": "$assert", "parameters": {},
            "attributes": {"src": f"{GOLD}.{place} == {GATE}.{place}"},
            "port_directions": {"A": "input", "EN": "input"},
            "connections": {"A": [next_bit], "EN": ["1"]},
        }
        next_bit += 1
        matched += 1

    netlist.write_text(json.dumps(design))
    print(f"  {matched} registers matched between {GOLD} and {GATE}, {skipped} left to the harness", flush=True)
    if matched == 0:
        fail(f"no register of {GOLD} has a namesake in {GATE}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patch", help="mutant as a patch of rtl/ (patch -p1); without it the harness checks the RTL alone")
    parser.add_argument("--harness", nargs="+", required=True, help="proof harness with the assertions, and lemma files")
    parser.add_argument("--top", required=True, help="harness module")
    parser.add_argument("--rtl", nargs="+", required=True, help="RTL file names under rtl/")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--engine", default="abc pdr")
    parser.add_argument("--depth", type=int, default=20)
    parser.add_argument("--bounded", action="store_true", help="check to --depth only, for a mutant that must fail")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--expect", choices=("pass", "fail"), default="pass")
    parser.add_argument("--match-registers", action="store_true",
                        help=f"assert every register of {GOLD} equal to its namesake in {GATE}")
    parser.add_argument("--differ", default="", help="registers (regular expression) left out of --match-registers")
    parser.add_argument("--define", nargs="*", default=[], help="macros for the harness")
    args = parser.parse_args()

    work = pathlib.Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    harness = [str(pathlib.Path(f).resolve()) for f in args.harness]
    sources = [str(CELLS)] + [str(ROOT / "rtl" / f) for f in args.rtl]
    if args.patch:
        patch = pathlib.Path(args.patch).resolve()
        print(f"proof {args.top}: mutant {patch.name}, expecting {args.expect}", flush=True)
        mutant = make_mutant(patch, work)
        sources += [str(mutant / f) for f in args.rtl]
    else:
        print(f"proof {args.top}: RTL alone, expecting {args.expect}", flush=True)

    # Elaborate the harness with the RTL, and the mutant copy where there is one
    sources += harness
    netlist = work / "harness.json"
    script = work / "elaborate.ys"
    script.write_text(
        f"read_verilog -lib {CELLS}\n"
        f"read_slang --top {args.top} --single-unit --ignore-timing --timescale 1ns/1ps "
        f"{' '.join('-D ' + d for d in args.define)} {' '.join(sources[1:])}\n"
        "proc\nflatten\nmemory\nopt_clean\ndffunmap\nopt_clean\n"
        f"write_json {netlist}\n")
    if run(["yosys", "-q", "-s", str(script)], work, work / "elaborate.log", args.timeout) != 0:
        fail("elaboration failed")
    rewrite(netlist, args.top)
    if args.match_registers:
        match_registers(netlist, args.top, args.differ)

    # Prove, or check to a depth, from a start of zeros
    job = work / "prove.sby"
    job.write_text(
        "[options]\n"
        f"mode {'bmc' if args.bounded else 'prove'}\ndepth {args.depth}\n\n"
        "[engines]\n"
        f"{args.engine}\n\n"
        "[script]\n"
        "read_json harness.json\n"
        f"hierarchy -top {args.top}\n"
        "setundef -undriven -anyseq\n"
        "setundef -zero -init\n"
        "opt -fast\n\n"
        "[files]\n"
        f"{netlist}\n")
    began = time.monotonic()
    code = run(["sby", "-f", str(job)], work, work / "sby.log", args.timeout)
    seconds = time.monotonic() - began
    status = (work / "prove" / "status")
    verdict = status.read_text().split()[0] if status.exists() else "ERROR"
    print(f"  sby exit {code}, {verdict} after {seconds:.0f} s", flush=True)
    for line in (work / "sby.log").read_text().splitlines():
        if "Assert failed" in line or "counterexample trace" in line or "summary:" in line:
            print("  " + line.split("] ", 1)[-1], flush=True)

    wanted = "PASS" if args.expect == "pass" else "FAIL"
    if verdict != wanted:
        print(f"PROOF FAIL: {args.top} gave {verdict}, expected {wanted}", flush=True)
        sys.exit(1)
    print(f"PROOF PASS: {args.top} gave {verdict} as expected", flush=True)


if __name__ == "__main__":
    main()
