#!/usr/bin/env python3
# Planted faults for the netlist smoke test

import argparse
import filecmp
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SMOKE = os.path.join(ROOT, "scripts", "netlist_sim.py")
sys.path.insert(0, os.path.join(ROOT, "tb"))
import run_tests  # noqa: E402

CASE = "smoke_a"
PAD = "trace.pins.data[3].pad"
# bit 63 of a trace record, which is set in the start record's code
DRIVEN_PAD = "trace.pins.data[31].pad"


class NotPlanted(Exception):
    pass


def cell(design, name):
    """Give a cell of the top module, or stop if the netlist has none by that name."""
    cells = design["modules"]["fetch_engine_top"]["cells"]
    if name not in cells:
        raise NotPlanted(f"no cell {name}")
    return cells[name]


def pad_output_only(design):
    cell(design, PAD)["parameters"]["DIR"] = "OUTPUT"
    return f"DIR of {PAD} set to OUTPUT"


def cell_without_model(design):
    cells = design["modules"]["fetch_engine_top"]["cells"]
    name = next((key for key, value in cells.items() if value["type"] == "ODDRX1F"), None)
    if name is None:
        raise NotPlanted("no ODDRX1F cell")
    cells[name]["type"] = "OSHX2A"
    return f"{name} retyped from ODDRX1F to OSHX2A"


def release_net_unnamed(design):
    netnames = design["modules"]["fetch_engine_top"]["netnames"]
    name = "trace.pins.data[0].release_out"
    if name not in netnames:
        raise NotPlanted(f"no net {name}")
    del netnames[name]
    return f"net name {name} deleted"


def read_strobe_low(design):
    module = design["modules"]["fetch_engine_top"]
    if module["ports"].get("usb_rd_n", {}).get("direction") != "output":
        raise NotPlanted("no output usb_rd_n")
    pin = module["ports"]["usb_rd_n"]["bits"][0]

    # Move the driver's output to a new net, because the port and its net
    # name both keep the old one.
    spare = 1 + max(bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int))
    drivers = []
    for name, instance in module["cells"].items():
        for port, bits in instance["connections"].items():
            if instance.get("port_directions", {}).get(port) == "output" and pin in bits:
                instance["connections"][port] = [spare if bit == pin else bit for bit in bits]
                drivers.append(name)
    if not drivers:
        raise NotPlanted("usb_rd_n has no driving cell")
    return f"usb_rd_n left undriven, its driver {', '.join(drivers)} moved to a new net"


def pad_never_driven(design):
    cell(design, DRIVEN_PAD)["connections"]["T"] = ["1"]
    return f"T of {DRIVEN_PAD} tied high, so the pad never drives sdram_dq[31]"


def missing_netlist(folder, json_path, good_build):
    return f"no netlist at {folder}/missing.json", ["--json", os.path.join(folder, "missing.json"), "--build-dir", folder]


def time_limit(folder, json_path, good_build):
    # Link the unchanged binary, so that the case log stays in this folder.
    os.symlink(os.path.join(good_build, "obj"), os.path.join(folder, "obj"))
    return (f"the binary in {good_build} stopped by a 20 s wall-clock limit",
            ["--no-build", "--build-dir", folder, "--timeout", "20"])


# name, netlist edit or argument function, expected line
FAULTS = [
    ("missing_netlist", missing_netlist, r"^netlist: FAIL, synthesized netlist .* does not exist"),
    ("pad_output_only", pad_output_only, r"^netlist: FAIL, cell .* has DIR 'OUTPUT'"),
    ("cell_without_model", cell_without_model, r"^netlist: FAIL, no simulation model for OSHX2A"),
    ("release_net_unnamed", release_net_unnamed, r"Can't find definition of 'trace\.pins\.data\[0\]\.release_out'"),
    ("time_limit", time_limit, r"^FAIL smoke_a: wall-clock limit"),
    ("read_strobe_low", read_strobe_low, r"^FAIL smoke_a seed"),
    ("pad_never_driven", pad_never_driven, r"^FAIL smoke_a seed"),
]
ARGUMENT_FUNCTIONS = (missing_netlist, time_limit)


def plant(name, change, expected, json_path, work, good_build):
    """Run the smoke test on one fault and give True when it fails with the expected line."""
    folder = os.path.join(work, name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    if change in ARGUMENT_FUNCTIONS:
        description, arguments = change(folder, json_path, good_build)
    else:
        with open(json_path, encoding="utf-8") as source:
            design = json.load(source)
        try:
            description = change(design)
        except NotPlanted as error:
            print(f"{name}: not planted, {error}", flush=True)
            return False
        planted = os.path.join(folder, "planted.json")
        with open(planted, "w", encoding="utf-8") as output:
            json.dump(design, output)
        arguments = ["--json", planted, "--build-dir", os.path.join(folder, "netlist")]

    # Run the smoke test on the fault.
    print(f"{name}: {description}", flush=True)
    started = time.time()
    log_path = os.path.join(folder, "smoke.log")
    with open(log_path, "w", encoding="utf-8") as log:
        code = subprocess.run([sys.executable, SMOKE] + arguments, cwd=ROOT, stdout=log,
                              stderr=subprocess.STDOUT).returncode
    with open(log_path, encoding="utf-8", errors="replace") as log:
        lines = [line.rstrip("\n") for line in log]
    matches = [line for line in lines if re.search(expected, line)]
    caught = code != 0 and bool(matches)
    shown = matches[0] if matches else (lines[-1] if lines else "no output")
    print(f"{name}: {'caught' if caught else 'not caught'} in {time.time() - started:.0f} s, exit {code}: {shown}",
          flush=True)
    return caught


def smoke_passed(json_path, good_build):
    """Give the note of a passing smoke_a log in the good build when that build holds this netlist, else None.

    The log must be newer than the binary and than the build's copy of the
    netlist, which must equal the netlist planted here."""
    copy = os.path.join(good_build, "fetch_engine.json")
    binary = os.path.join(good_build, "obj", "Vtb_top")
    log_path = os.path.join(good_build, "logs", CASE + ".log")
    if not all(os.path.exists(path) for path in (copy, binary, log_path)):
        return None
    if not filecmp.cmp(copy, json_path, shallow=False):
        return None
    if max(os.path.getmtime(copy), os.path.getmtime(binary)) > os.path.getmtime(log_path):
        return None
    with open(log_path, encoding="utf-8", errors="replace") as log:
        lines = [line.rstrip("\n") for line in log]
    verdicts = [line for line in lines if run_tests.RESULT.match(line)]
    tally = [line for line in lines if run_tests.SUMMARY.match(line)]
    if not verdicts or not verdicts[-1].startswith("PASS") or not tally or not tally[-1].endswith(" 0 failed"):
        return None
    return f"{verdicts[-1]}, {os.path.relpath(log_path, ROOT)}"


def baseline(json_path, good_build):
    """Run the smoke test once on the unplanted netlist, unless the good build already passed it, and give True
    if it passed."""
    note = smoke_passed(json_path, good_build)
    if note:
        print(f"baseline {CASE}: passed on this netlist ({note})", flush=True)
        return True
    print(f"baseline {CASE}: running on the unplanted netlist in {good_build}", flush=True)
    started = time.time()
    log_path = os.path.join(os.path.dirname(good_build), os.path.basename(good_build) + "_baseline.log")
    with open(log_path, "w", encoding="utf-8") as log:
        code = subprocess.run([sys.executable, SMOKE, "--json", json_path, "--build-dir", good_build, CASE], cwd=ROOT,
                              stdout=log, stderr=subprocess.STDOUT).returncode
    note = smoke_passed(json_path, good_build)
    if code == 0 and note:
        print(f"baseline {CASE}: passed ({time.time() - started:.0f} s, {note})", flush=True)
        return True
    with open(log_path, encoding="utf-8", errors="replace") as log:
        lines = [line.rstrip("\n") for line in log]
    print(f"baseline {CASE}: FAIL on the unplanted netlist (exit {code}), log {log_path}", flush=True)
    for line in lines[-5:]:
        print(f"    {line[:160]}")
    return False


def main():
    parser = argparse.ArgumentParser(description="Plant faults in copies of the synthesized netlist.")
    parser.add_argument("--json", default=os.path.join(ROOT, "build", "flow", "synth", "fetch_engine.json"))
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "netlist_planted"))
    parser.add_argument("--good-build", default=os.path.join(ROOT, "build", "netlist"),
                        help="build folder of the unchanged netlist, for the time-limit fault")
    parser.add_argument("--only", nargs="+", help="fault names")
    arguments = parser.parse_args()

    names = [fault[0] for fault in FAULTS]
    for name in arguments.only or []:
        if name not in names:
            parser.error(f"unknown fault {name}, expected one of {', '.join(names)}")
    if not os.path.exists(arguments.json):
        print(f"netlist_plant: {arguments.json} does not exist, run make synth")
        print("0 caught, 1 missed")
        return 1

    # Take the smoke test of the unplanted netlist, or run it, and plant
    # nothing if it fails there.
    if not baseline(os.path.abspath(arguments.json), os.path.abspath(arguments.good_build)):
        print(f"netlist_plant: FAIL, {CASE} fails on the unplanted netlist, so no fault can be judged, "
              f"and no fault was planted")
        print("0 caught, 1 missed")
        return 1

    caught = 0
    missed = 0
    for name, change, expected in FAULTS:
        if arguments.only and name not in arguments.only:
            continue
        if plant(name, change, expected, os.path.abspath(arguments.json), os.path.abspath(arguments.work),
                 os.path.abspath(arguments.good_build)):
            caught += 1
        else:
            missed += 1
    print(f"{caught} caught, {missed} missed")
    return 0 if missed == 0 and caught > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
