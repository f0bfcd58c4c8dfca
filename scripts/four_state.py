#!/usr/bin/env python3
"""Four-state reset simulation of the top in Icarus, from its RTL or its netlists."""

import argparse
import json
import os
import re
import subprocess
import sys
import time

# The cell models come from the scan shift check, and no bytecode is left in
# the source tree
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_shift  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = "four_state_tb"
TIMEOUT = 900

# Outputs that must be known after the reset, and the data they qualify
CONTROLS = ["dec_valid", "dac_out_valid", "ring_out_frame", "ring_out_data"]
QUALIFIED = {"dec_data": "dec_valid", "dac_out_data": "dac_out_valid"}

# A copy of the design in which dec_valid keeps its value through a reset
MUTANT_FILE = "rtl/caprx_output_pack.sv"
MUTANT_LINE = re.compile(r"^\s*dec_valid <= 1'b0;\n", re.M)


class CheckError(Exception):
    pass


def design_files(design):
    path = os.path.join(ROOT, design)
    if not os.path.isfile(path):
        raise CheckError(f"design description {design} is missing")
    files = [os.path.join(ROOT, name) for name in json.load(open(path))["files"]]
    missing = [name for name in files if not os.path.isfile(name)]
    if missing:
        raise CheckError(f"missing sources: {missing}")
    return files


def translate(files, work, log):
    """Sources of the RTL run: the translation and the clock gate model."""
    translation = os.path.join(work, "caprx_rtl.v")
    yosys_log = os.path.join(work, "yosys.log")
    clock_gate = os.path.join(ROOT, "tb", "models", "icg_asap7.sv")
    if not os.path.isfile(clock_gate):
        raise CheckError(f"{clock_gate} is missing")

    # Icarus runs a Yosys translation rather than the RTL itself. On an unknown
    # reset, Icarus takes the else branch of an if and loads known values,
    # which hides a register without reset, while the translation's muxes
    # merge both inputs. The clock gate stays a black box until Icarus reads
    # its model, and the assertions are left to the function runs.
    started = time.time()
    script = (f"read_verilog -lib -sv {clock_gate}; "
              f"read_slang --ignore-assertions --top caprx {' '.join(files)}; "
              f"hierarchy -top caprx; proc; pmuxtree; write_verilog -noattr {translation}")
    with open(yosys_log, "w") as handle:
        result = subprocess.run(["yosys", "-q", "-p", script], stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT)
    if result.returncode != 0 or not os.path.isfile(translation):
        raise CheckError(f"yosys failed (exit {result.returncode}), see {yosys_log}")
    if re.search(r"^\s*initial\b", open(translation).read(), re.M):
        raise CheckError(f"{translation} gives registers initial values")
    log(f"translation: yosys {time.time() - started:.0f} s")
    return [clock_gate, translation]


def gate_sources(top_netlist, tile_netlist, work, log):
    """Sources of the gate-level run: both netlists and the cell models."""
    for path in (top_netlist, tile_netlist):
        if not os.path.isfile(path):
            raise CheckError(f"netlist {path} is missing")
    flow_home = os.environ.get("FLOW_HOME", "")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set, so the Liberty files are not found")
    try:
        models, _ = scan_shift.write_cell_models(work, flow_home, log)
    except scan_shift.CheckError as error:
        raise CheckError(str(error))
    log(f"netlists: {top_netlist}, {tile_netlist}")
    return [top_netlist, tile_netlist] + models


def simulate(sources, work, log):
    image = os.path.join(work, "four_state.vvp")
    compile_log = os.path.join(work, "compile.log")
    output = os.path.join(work, "simulation.out")
    bench = os.path.join(ROOT, "scripts", f"{BENCH}.sv")
    if not os.path.isfile(bench):
        raise CheckError(f"{bench} is missing")

    started = time.time()
    command = ["iverilog", "-g2012", "-s", BENCH, "-o", image, bench] + sources
    with open(compile_log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT)
    if result.returncode != 0 or not os.path.isfile(image):
        errors = [line for line in open(compile_log) if "error" in line.lower()]
        raise CheckError(f"iverilog failed (exit {result.returncode}): {''.join(errors[:10])}see {compile_log}")
    warnings = open(compile_log).read().strip()
    if warnings:
        raise CheckError(f"iverilog warned: {warnings[:2000]}")
    compiled = time.time()
    try:
        with open(output, "w") as handle:
            result = subprocess.run(["vvp", "-n", image], stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=TIMEOUT, cwd=work)
    except subprocess.TimeoutExpired:
        raise CheckError(f"vvp ran out of its {TIMEOUT} s")
    finished = time.time()
    log(f"simulation: iverilog {compiled - started:.0f} s, vvp {finished - compiled:.0f} s")
    if result.returncode != 0:
        raise CheckError(f"vvp exited with {result.returncode}, see {output}")
    return open(output).read()


def run_check(sources, work, log):
    os.makedirs(work, exist_ok=True)
    log(f"controls: {', '.join(CONTROLS)}")
    log("data: " + ", ".join(f"{data} while {valid} is 1" for data, valid in QUALIFIED.items()))
    text = simulate(sources, work, log)

    failures = []
    for line in text.splitlines():
        if line.startswith("unknown "):
            log(f"  {line}")
        elif not (line.startswith("summary ") or scan_shift.FINISH.search(line)):
            failures.append(f"simulation: unexpected line: {line.strip()}")
    summary = re.search(r"^summary (.*)$", text, re.M)
    if not summary:
        raise CheckError("the bench did not reach its summary")
    fields = summary.group(1).split()
    figures = dict(zip(fields[0::2], fields[1::2]))
    names = ["early_unknown", "clk_checked", "ring_checked", "unknown", "dec_valid", "dac_out_valid",
             "ring_out_frame"]
    if sorted(figures) != sorted(names) or not all(value.isdigit() for value in figures.values()):
        raise CheckError(f"unexpected summary: {summary.group(0)}")
    figures = {name: int(figures[name]) for name in names}

    log("")
    log(f"{'figure':<16} {'value':>7}")
    for name, value in figures.items():
        log(f"{name:<16} {value:>7}")
    log("")
    if figures["unknown"]:
        failures.append(f"{figures['unknown']} unknown output samples after the reset took effect")
    for name in ("dec_valid", "dac_out_valid", "ring_out_frame"):
        if figures[name] == 0:
            failures.append(f"{name} never rose, so its data went unchecked")
    if figures["early_unknown"] == 0:
        failures.append("the controls were known before the reset, so the registers did not start unknown")
    if figures["clk_checked"] == 0 or figures["ring_checked"] == 0:
        failures.append("no cycle was checked")
    return failures


def selftest(design, work, log):
    files = design_files(design)
    source = os.path.join(ROOT, MUTANT_FILE)
    text = open(source).read()
    mutant_text, count = MUTANT_LINE.subn("", text)
    if count != 1:
        raise CheckError(f"{MUTANT_FILE} has no single reset of dec_valid")
    mutant = os.path.join(work, "mutant", os.path.basename(MUTANT_FILE))
    os.makedirs(os.path.dirname(mutant), exist_ok=True)
    with open(mutant, "w") as handle:
        handle.write(f"// Generated by scripts/four_state.py: {MUTANT_FILE} without the reset of dec_valid\n")
        handle.write(mutant_text)
    files = [mutant if name == source else name for name in files]
    log(f"mutant {mutant}: dec_valid keeps its value through a reset")
    log("")
    failures = run_check(translate(files, os.path.dirname(mutant), log), os.path.dirname(mutant), log)
    for failure in failures:
        log(f"  caught: {failure}")
    text = open(os.path.join(work, "mutant", "simulation.out")).read()
    if not re.search(r"^unknown dec_valid ", text, re.M):
        return ["the mutant's unknown dec_valid was not reported"]
    return []


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", default="designs/caprx.json")
    parser.add_argument("--work", required=True)
    parser.add_argument("--selftest", action="store_true", help="check that a register without reset fails")
    parser.add_argument("--top-netlist", help="simulate this gate-level netlist instead of the RTL")
    parser.add_argument("--tile-netlist", help="the tile's netlist, which fills the top's tile instances")
    arguments = parser.parse_args()
    if bool(arguments.top_netlist) != bool(arguments.tile_netlist):
        parser.error("a gate-level run needs both netlists")

    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    name = "four_state_selftest" if arguments.selftest else "four_state_gates" if arguments.top_netlist else "four_state"
    log_path = os.path.join(work, f"{name}.log")
    log_file = open(log_path, "w")

    def log(line):
        print(line, flush=True)
        log_file.write(line + "\n")
        log_file.flush()

    started = time.time()
    try:
        if arguments.selftest:
            failures = selftest(arguments.design, work, log)
        elif arguments.top_netlist:
            sources = gate_sources(os.path.abspath(arguments.top_netlist), os.path.abspath(arguments.tile_netlist),
                                   work, log)
            failures = run_check(sources, work, log)
        else:
            failures = run_check(translate(design_files(arguments.design), work, log), work, log)
    except CheckError as error:
        failures = [str(error)]
    for failure in failures:
        log(f"failure: {failure}")
    verdict = "FAIL" if failures else "PASS"
    log(f"{verdict} {name} in {time.time() - started:.0f} s, log {log_path}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
