#!/usr/bin/env python3
# Scan shift check of the routed netlist

import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
MARGIN = 256
CLOCKS = ("clk", "ctl_clk")
RESULT = re.compile(r"^scan_shift: chain (\d+) length (\S+) inversion (\S+) (PASS|FAIL)")


def fail(message):
    print(f"scan_shift: error: {message}", flush=True)
    sys.exit(2)


def say(message):
    print(f"scan_shift: {message}", flush=True)


def read_chains(path):
    """Return {chain: {"clock", "length", "inverted", "names"}} from the chain list."""
    chains = {}
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["chain", "clock", "position", "name", "inverted"]:
        fail(f"{path}: unexpected header {lines[0] if lines else '(empty file)'!r}")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 5 or fields[4] not in ("0", "1") or not fields[0].isdigit():
            fail(f"{path}:{number}: malformed row {line!r}")
        chain = chains.setdefault(int(fields[0]), {"clock": fields[1], "names": [], "inverted": None})
        if chain["inverted"] is not None:
            fail(f"{path}:{number}: chain {fields[0]} continues after its end row")
        if fields[1] != chain["clock"]:
            fail(f"{path}:{number}: chain {fields[0]} changes clock to {fields[1]}")
        if fields[2] == "end":
            if fields[3] != f"scan_out[{fields[0]}]":
                fail(f"{path}:{number}: chain {fields[0]} ends on {fields[3]}")
            chain["inverted"] = int(fields[4])
        elif fields[2] == str(len(chain["names"])):
            chain["names"].append(fields[3])
        else:
            fail(f"{path}:{number}: chain {fields[0]} position {fields[2]} is out of order")
    for index, chain in chains.items():
        if chain["inverted"] is None:
            fail(f"{path}: chain {index} has no end row")
        chain["length"] = len(chain["names"])
    if not chains:
        fail(f"{path}: no chains")
    return chains


def read_netlist(path):
    """Return the scan port width and {instance: cell} of the netlist's top module."""
    text = path.read_text()
    widths = {}
    for port in ("scan_in", "scan_out"):
        match = re.search(rf"^\s*(?:input|output)\s+\[(\d+):0\]\s+{port}\s*;", text, re.M)
        if not match:
            fail(f"{path}: no {port} port")
        widths[port] = int(match.group(1)) + 1
    if widths["scan_in"] != widths["scan_out"]:
        fail(f"{path}: {widths['scan_in']} scan inputs but {widths['scan_out']} scan outputs")
    cells = {}
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", text, re.M):
        if match.group(1) not in ("module", "input", "output", "wire"):
            cells[match.group(2).lstrip("\\").replace("\\", "")] = match.group(1)
    return widths["scan_in"], cells


def write_cell_variants(cells, model_files, path):
    """Write each low and super-low threshold cell as a wrapper of its regular one."""
    headers = {}
    for model in model_files:
        text = model.read_text()
        pattern = r"^module\s+(\w+_ASAP7_75t_R)\s*\(([^)]*)\);\s*\n((?:\s*(?:input|output)\s[^;]*;\s*\n)+)"
        for match in re.finditer(pattern, text, re.M):
            headers[match.group(1)] = ([port.strip() for port in match.group(2).split(",")], match.group(3))
    lines = []
    missing = []
    for cell in sorted(set(cells.values())):
        base, _, flavour = cell.rpartition("_ASAP7_75t_")
        if not base or flavour == "R":
            continue
        regular = f"{base}_ASAP7_75t_R"
        if regular not in headers:
            missing.append(cell)
            continue
        ports, declarations = headers[regular]
        connections = ", ".join(f".{port}({port})" for port in ports)
        lines += [f"module {cell} ({', '.join(ports)});", declarations.rstrip(),
                  f"  {regular} variant ({connections});", "endmodule", ""]
    if missing:
        fail(f"no regular model for {', '.join(missing)}")
    path.write_text("\n".join(lines))
    return lines.count("endmodule")


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of the netlist.")
    parser.add_argument("--netlist", default=PROJECT / "build/flow/final.v")
    parser.add_argument("--chains", default=PROJECT / "build/flow/scan_chains.txt")
    parser.add_argument("--work", default=PROJECT / "build/scan_shift")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    started = time.monotonic()

    # Check the simulator and the models
    simulator = os.environ.get("NETLIST_SIM")
    list_option = os.environ.get("NETLIST_SIM_LIST")
    top_option = os.environ.get("NETLIST_SIM_TOP")
    if not (simulator and list_option and top_option):
        fail("NETLIST_SIM, NETLIST_SIM_LIST and NETLIST_SIM_TOP must name the simulator (see tools/sim.mk)")
    if not shutil.which(shlex.split(simulator)[0]):
        fail(f"simulator {shlex.split(simulator)[0]} not found")
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set")
    model_files = sorted(Path(flow_home, "platforms/asap7/verilog/stdcell").glob("asap7sc7p5t_*.v"))
    macro_files = sorted((PROJECT / "rtl/macros").glob("*.v"))
    if not model_files or not macro_files:
        fail("cell or macro models missing")

    # Copy the inputs, which a rebuild may replace during the run
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    for source, name in ((args.netlist, "netlist.v"), (args.chains, "scan_chains.txt")):
        if not Path(source).is_file():
            fail(f"{source} not found")
        shutil.copyfile(source, work / name)
    say(f"netlist {args.netlist}, chain list {args.chains}")

    # Match the chain list against the netlist
    chains = read_chains(work / "scan_chains.txt")
    width, cells = read_netlist(work / "netlist.v")
    say(f"{len(chains)} chains in the list, {width} scan ports and {len(cells)} cells in the netlist")
    problems = []
    for index in sorted(chains):
        if index >= width:
            problems.append(f"chain {index} has no scan_in[{index}] in the netlist")
        absent = [name for name in chains[index]["names"] if not cells.get(name, "").startswith("SDFH")]
        if absent:
            problems.append(f"chain {index}: {len(absent)} flops not found as scan flops in the netlist, "
                            f"first {absent[0]}")
        if chains[index]["clock"] not in CLOCKS:
            problems.append(f"chain {index} is on {chains[index]['clock']}, which the testbench does not drive")
    for index in range(width):
        if index not in chains:
            problems.append(f"scan_in[{index}] has no chain in the list")
    if problems:
        for problem in problems:
            say(problem)
        fail("chain list and netlist disagree")

    # Shift each clock's chains alone, so that a flop on the other clock holds its value and breaks its chain
    shifts = []
    for clock in CLOCKS:
        group = [chain["length"] for chain in chains.values() if chain["clock"] == clock]
        shifts.append(max(group) + MARGIN if group else 0)

    # Write the generated sources and the file list
    variants = write_cell_variants(cells, model_files, work / "cell_variants.v")
    lengths = ", ".join(str(chains[index]["length"]) for index in range(width))
    inversions = ", ".join(str(chains[index]["inverted"]) for index in range(width))
    clocks = ", ".join(str(CLOCKS.index(chains[index]["clock"])) for index in range(width))
    (work / "scan_chain_list.sv").write_text(
        "package scan_chain_list;\n"
        f"  localparam int CHAINS = {width};\n"
        f"  localparam int CYCLES = {max(shifts)};\n"
        f"  localparam int SHIFTS [2] = '{{{shifts[0]}, {shifts[1]}}};\n"
        f"  localparam int unsigned SEED = {args.seed};\n"
        f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};\n"
        f"  localparam bit INVERTED [CHAINS] = '{{{inversions}}};\n"
        f"  localparam int CLOCK [CHAINS] = '{{{clocks}}};\n"
        "endpackage\n")
    files = [*map(str, model_files), str(work / "cell_variants.v"), *map(str, macro_files),
             str(work / "netlist.v"), str(work / "scan_chain_list.sv"), str(PROJECT / "tb/scan_shift_tb.sv")]
    (work / "files.f").write_text("\n".join(files) + "\n")
    say(f"{variants} cell variants wrapped, "
        + ", ".join(f"{count} shift cycles on {clock}" for clock, count in zip(CLOCKS, shifts)))

    # Simulate, keeping the log
    command = [*shlex.split(simulator), list_option, str(work / "files.f"), top_option, "scan_shift_tb"]
    say("simulating: " + " ".join(command))
    results = {}
    with open(work / "sim.log", "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            match = RESULT.match(line)
            if match:
                results[int(match.group(1))] = match.groups()[1:]
            if line.startswith("scan_shift:") and not match and " passed, " not in line:
                print(line, end="", flush=True)
        status = process.wait()
    log_lines = (work / "sim.log").read_text().splitlines()

    # Report each chain against the list
    print(f"{'chain':>5}  {'clock':<8}{'length':>7}{'list':>7}  {'inversion':<10}{'list':<6}result")
    failed = 0
    for index in range(width):
        chain = chains[index]
        length, inverted, verdict = results.get(index, ("none", "none", "FAIL"))
        failed += verdict != "PASS"
        print(f"{index:>5}  {chain['clock']:<8}{length:>7}{chain['length']:>7}  {inverted:<10}"
              f"{chain['inverted']:<6}{verdict}")
    say(f"simulation exit {status} after {time.monotonic() - started:.0f} s, log in {work / 'sim.log'}")
    print(f"scan_shift: {width - failed} passed, {failed} failed")

    # Show the end of a simulation that stopped early
    if len(results) != width or (status == 0) != ("SCAN SHIFT PASS" in log_lines):
        for line in log_lines[-20:]:
            print(f"  {line}")
        fail(f"the simulation reported {len(results)} of {width} chains")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
