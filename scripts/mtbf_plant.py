#!/usr/bin/env python3
# Planted synchronizer faults for the MTBF check

import argparse
import json
import os
import subprocess
import sys

import mtbf

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DESIGN = "tests/mtbf/mtbf_plant.sv"
MHZ = 125.0
DEVICE = ["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "8"]


def run(command, environment=None):
    print("mtbf-plant: " + " ".join(command))
    result = subprocess.run(command, cwd=ROOT, env=environment)
    if result.returncode != 0:
        raise mtbf.CheckError(f"{command[0]} ended with status {result.returncode}")


# Build and route the planted design out of context.
def build(work):
    os.makedirs(os.path.join(ROOT, work), exist_ok=True)
    netlist = f"{work}/mtbf_plant.json"
    run(["yosys", "-q", "-l", f"{work}/synth.log", "-p",
         f"read_slang --empty-blackboxes rtl/lib/sync_level.sv {DESIGN} --top mtbf_plant; "
         f"synth_ecp5 -nowidelut -top mtbf_plant -json {netlist}"])
    with open(os.path.join(ROOT, work, "clocks.sdc"), "w") as handle:
        for clock in ("source_clock", "destination_clock"):
            handle.write(f"create_clock -period {1000.0 / MHZ:.3f} -name {clock} [get_ports {clock}]\n")
    run(DEVICE + ["--json", netlist, "--sdc", f"{work}/clocks.sdc", "--out-of-context", "--placer", "static",
                  "--seed", "1", "--report", f"{work}/report.json", "--write", f"{work}/routed.json",
                  "-q", "-l", f"{work}/nextpnr.log"])


# Take the timed paths from the routed design, with the route delays scaled.
def time_paths(work, name, scale):
    output = f"{work}/{name}.json"
    if os.path.exists(os.path.join(ROOT, output)):
        os.remove(os.path.join(ROOT, output))
    environment = dict(os.environ, SYNC_DELAYS=output, SYNC_REPORT=f"{work}/report.json",
                       SYNC_ROUTE_SCALE=str(scale))
    run(DEVICE + ["--json", f"{work}/routed.json", "--sdc", f"{work}/clocks.sdc", "--out-of-context",
                  "--no-pack", "--no-place", "--no-route", "--run", "scripts/sync_slack.py",
                  "-q", "-l", f"{work}/{name}.log"], environment)
    with open(os.path.join(ROOT, output)) as handle:
        return json.load(handle)


def crossings_of(timed):
    aliases = {"source_clock": set(), "destination_clock": set()}
    for flop in timed["flops"]:
        for clock in aliases:
            if flop["clock"] and clock in flop["clock"]:
                aliases[clock].add(flop["clock"])
    return {"domains": [{"name": clock, "mhz": MHZ, "aliases": sorted(names)} for clock, names in aliases.items()],
            "crossings": [{"instance": "level_sync", "kind": "level", "source_domain": "source_clock",
                           "destination_domain": "destination_clock"}]}


def main():
    parser = argparse.ArgumentParser(description="Check that the MTBF check fails on planted faults.")
    parser.add_argument("--work", default="build/mtbf/plant", help="folder for the planted design")
    arguments = parser.parse_args()

    caught = 0
    try:
        build(arguments.work)
        with open(os.path.join(ROOT, arguments.work, "report.json")) as handle:
            report = json.load(handle)

        # a first stage with 13 LUTs behind it, which the timer passes
        timed = time_paths(arguments.work, "sync_delays", 1.0)
        failures, notes = mtbf.agreement(timed, report)
        for line in notes:
            print(f"mtbf-plant: {line}")
        for line in failures:
            print(f"mtbf-plant: FAIL timer disagrees on the planted design, {line}")
        result = mtbf.evaluate(timed["flops"], crossings_of(timed), classes={"level"})
        for line in mtbf.synchronizer_starts(result, timed):
            print(f"mtbf-plant: {line}")
        worst = result[0]["worst"]
        print(f"mtbf-plant: {worst['cell']}: t_r {worst['resolution']:.2f} ns, {worst['path']['cells']} cells to "
              f"{worst['path']['end']}, class MTBF {mtbf.years(result[0]['combined'])} years")
        misses = mtbf.check(result)
        for line in misses:
            print(f"mtbf-plant: {line}")
        if misses and not failures and worst["instance"] == "level_sync":
            caught += 1
            print("mtbf-plant: long path behind a first stage: caught")
        else:
            print("mtbf-plant: long path behind a first stage: not caught, FAIL")

        # the same design with every route 10% short
        short = time_paths(arguments.work, "sync_delays_short", 0.9)
        failures, _ = mtbf.agreement(short, report)
        for line in failures[:3]:
            print(f"mtbf-plant: {line}")
        if failures:
            caught += 1
            print(f"mtbf-plant: model with routes 10% short: caught ({len(failures)} disagreements)")
        else:
            print("mtbf-plant: model with routes 10% short: not caught, FAIL")
    except (mtbf.CheckError, OSError, KeyError, ValueError) as error:
        print(f"mtbf-plant: FAIL {error}")
        return 1

    print(f"mtbf-plant: {caught} of 2 planted faults caught")
    print(f"mtbf-plant: {'PASS' if caught == 2 else 'FAIL'}")
    return 0 if caught == 2 else 1


if __name__ == "__main__":
    sys.exit(main())
