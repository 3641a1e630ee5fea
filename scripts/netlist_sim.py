#!/usr/bin/env python3
# Netlist smoke test of the top-level testbench

import argparse
import glob
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "tb"))
import run_tests  # noqa: E402

TOP = "fetch_engine_top"
YOSYS_MODELS = "/usr/local/share/yosys/ecp5"
MODULE = re.compile(r"^\s*module\s+(\\\S+|\w+)", re.MULTILINE)
SPEED = re.compile(r"\$finish at ([\d.]+)\s*(\w+); walltime ([\d.]+) s; speed ([\d.]+) (\S+)")

# synth_ecp5 maps every BB pad to TRELLIS_IO with DIR "BIDIR". The Yosys model
# of TRELLIS_IO compares T with Z, which Verilator rejects as a tristate port,
# so the pads go back to BB and take the testbench's own cell model.
RETYPED = {"TRELLIS_IO": ("BB", {"DIR": "BIDIR"})}


def fail(message):
    print(f"netlist: FAIL, {message}", flush=True)
    print("0 passed, 1 failed")
    sys.exit(1)


def model_sources():
    """Give the model files, each module's owner first: own models, the testbench cells, then Yosys."""
    own = sorted(glob.glob(os.path.join(ROOT, "tb", "netlist", "*.sv")))
    cells = [os.path.join(ROOT, "tb", "cells", "ecp5_cells.sv")]
    # cells_sim.v is left out, because it only includes these two files and adds a
    # DP16KD shell without behaviour. NO_INCLUDES keeps common_sim.vh from reading
    # cells_io.vh, whose IB, OB and BB would clash with the testbench cells.
    yosys = [os.path.join(YOSYS_MODELS, "common_sim.vh"), os.path.join(YOSYS_MODELS, "ccu2c_sim.vh")]
    return own + cells + yosys


def model_table():
    """Map every model module to its file, and fail on a module defined twice."""
    owners = {}
    for path in model_sources():
        if not os.path.exists(path):
            fail(f"model file {path} is missing")
        with open(path, encoding="utf-8") as source:
            text = re.sub(r"//[^\n]*", "", source.read())
        for name in MODULE.findall(text):
            name = name.lstrip("\\")
            if name in owners:
                fail(f"module {name} is defined in both {owners[name]} and {path}")
            owners[name] = path
    return owners


def prepare_netlist(json_path, build_dir):
    """Copy the synthesized netlist, check its cells against the models and write it as Verilog."""
    if not os.path.exists(json_path):
        fail(f"synthesized netlist {json_path} does not exist, run make synth")
    os.makedirs(build_dir, exist_ok=True)
    copy = os.path.join(build_dir, "fetch_engine.json")
    shutil.copyfile(json_path, copy)
    with open(copy, "rb") as source:
        digest = hashlib.sha256(source.read()).hexdigest()
    try:
        with open(copy, encoding="utf-8") as source:
            design = json.load(source)
    except ValueError as error:
        fail(f"{json_path} does not parse: {error}")
    module = design.get("modules", {}).get(TOP)
    if module is None:
        fail(f"{json_path} has no module {TOP}")

    # Check the parameters of every cell that is given another model.
    counts = {}
    for name, cell in module.get("cells", {}).items():
        counts[cell["type"]] = counts.get(cell["type"], 0) + 1
        needed = RETYPED.get(cell["type"], (None, {}))[1]
        for parameter, value in needed.items():
            found = cell.get("parameters", {}).get(parameter)
            if found != value:
                fail(f"cell {name} ({cell['type']}) has {parameter} {found!r}, its netlist model needs {value!r}")

    # List every cell type with the file of its model.
    owners = model_table()
    print(f"netlist: {sum(counts.values())} cells of {len(counts)} types in {json_path}", flush=True)
    missing = []
    for cell_type in sorted(counts, key=lambda name: -counts[name]):
        if cell_type == "$scopeinfo":
            print(f"  {cell_type:18} {counts[cell_type]:7}  no logic, deleted before the netlist is written")
            continue
        model = RETYPED.get(cell_type, (cell_type, {}))[0]
        owner = owners.get(model)
        if owner is None:
            where = "no model"
        elif owner.startswith(ROOT + os.sep):
            where = os.path.relpath(owner, ROOT)
        else:
            where = owner
        if model != cell_type:
            where = f"{where}, written as {model}"
        print(f"  {cell_type:18} {counts[cell_type]:7}  {where}")
        if owner is None:
            missing.append(model)
    if missing:
        fail(f"no simulation model for {', '.join(missing)}")

    # Write the Verilog netlist only when the synthesized one or the commands changed.
    verilog = os.path.join(build_dir, "fetch_engine_netlist.v")
    commands = [f"read_json {copy}", "delete t:$scopeinfo"]
    for old_type, (new_type, parameters) in RETYPED.items():
        unset = " ".join(f"-unset {parameter}" for parameter in parameters)
        commands.append(f"setparam -type {new_type} {unset} t:{old_type}")
    commands.append(f"write_verilog -noattr {verilog}.partial")
    digest = hashlib.sha256(f"{digest}\n{'; '.join(commands)}".encode()).hexdigest()
    stamp = verilog + ".sha256"
    if os.path.exists(verilog) and os.path.exists(stamp) and open(stamp).read().strip() == digest:
        print(f"netlist: {verilog} is up to date", flush=True)
        return verilog
    print(f"netlist: writing {verilog}", flush=True)
    started = time.time()
    result = subprocess.run(["yosys", "-q", "-l", os.path.join(build_dir, "write_verilog.log"), "-p", "; ".join(commands)],
                            cwd=ROOT, env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0:
        fail(f"yosys could not write the Verilog netlist, see {build_dir}/write_verilog.log")
    os.replace(verilog + ".partial", verilog)
    with open(stamp, "w") as output:
        output.write(digest + "\n")
    print(f"netlist: written in {time.time() - started:.0f} s", flush=True)
    return verilog


def build(verilog, build_dir, jobs, optimization):
    """Verilate tb_top around the netlist with the runner's own build and give the binary path."""
    # The testbench names the engine's trace event type, so the package comes
    # along with the netlist.
    sources = run_tests.source_files(["rtl/pkg", "tb/models"], model_sources() + [verilog])

    # Simulate every explicit X of the netlist (unused RAM inputs, the released
    # pads) as 0, so that a run repeats exactly.
    flags = ["-Wno-SPECIFYIGN", "-Wno-MULTIDRIVEN", "-Werror-MODDUP", "--x-assign", "0", "+define+NETLIST",
             "+define+NO_INCLUDES", f"-I{YOSYS_MODELS}", "-CFLAGS", optimization]
    print(f"netlist: building the testbench around {verilog} ({optimization})", flush=True)
    binary = run_tests.build(build_dir, jobs, flags, sources)
    if binary is None:
        fail(f"the testbench did not build around the netlist, see {build_dir}/build.log")
    return binary


def main():
    parser = argparse.ArgumentParser(description="Run top-level cases on the synthesized netlist.")
    parser.add_argument("cases", nargs="*", default=["smoke_a"], help="case names or .case paths")
    parser.add_argument("--json", default=os.path.join(ROOT, "build", "flow", "synth", "fetch_engine.json"),
                        help="netlist written by flow/synth.sh")
    parser.add_argument("--build-dir", default=os.path.join(ROOT, "build", "netlist"))
    parser.add_argument("--build-jobs", type=int, default=2, help="compiler jobs for the build")
    parser.add_argument("--optimization", default="-O1", help="C++ optimization of the model, given as --optimization=-O3")
    parser.add_argument("--seed", help="seed for every case, instead of the case file's")
    parser.add_argument("--timeout", type=int, default=7200, help="wall-clock limit per case in seconds")
    parser.add_argument("--no-build", action="store_true", help="reuse the existing binary")
    arguments = parser.parse_args()

    build_dir = os.path.abspath(arguments.build_dir)
    if arguments.no_build:
        binary = os.path.join(build_dir, "obj", "Vtb_top")
        if not os.path.exists(binary):
            fail(f"{binary} does not exist")
    else:
        verilog = prepare_netlist(os.path.abspath(arguments.json), build_dir)
        binary = build(verilog, build_dir, arguments.build_jobs, arguments.optimization)

    # Run the cases one after another, each on one core.
    log_dir = os.path.join(build_dir, "logs")
    os.makedirs(log_dir, exist_ok=True)
    passed = 0
    failed = 0
    for name in arguments.cases:
        case = run_tests.case_path(name)
        print(f"netlist: running {os.path.basename(case)}", flush=True)
        ok, case_name, seed, verdict, seconds, log_path = run_tests.run_case(binary, case, arguments.seed, log_dir,
                                                                              arguments.timeout)
        speed = ""
        with open(log_path, encoding="utf-8", errors="replace") as log:
            for line in log:
                match = SPEED.search(line)
                if match:
                    speed = f", {match.group(1)} {match.group(2)} simulated at {match.group(4)} {match.group(5)}"
        if not verdict.startswith(("PASS", "FAIL")):
            verdict = f"FAIL {case_name}: {verdict}"
        print(f"{verdict} ({seconds:.0f} s{speed})", flush=True)
        if ok:
            passed += 1
        else:
            failed += 1
            print(f"    log: {log_path}", flush=True)
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
