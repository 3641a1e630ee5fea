#!/usr/bin/env python3
# Synchronizer MTBF from the routed design

import argparse
import json
import math
import os
import re
import sys

# Assumed flop figures. No resolution constant or window is given for the
# ECP5, so the table also gives how far tau may grow before a class misses
# the target.
ASSUMED_TAU_NS = 0.050
ASSUMED_T0_S = 1.0e-9
TARGET_YEARS = 100.0

SECONDS_PER_YEAR = 3.156e7

# The model must give the timer's own figures. Both add integer picoseconds,
# so a path may differ only by the rounding of the report's decimals.
TOLERANCE_NS = 0.001

# Rate of change at the synchronizer input, in millions a second, from the
# specification's rates. A handshake level changes at most once per two
# clocks of each side, and a reset or an event level at most once a
# microsecond, which is far above any real rate.
INSTANCE_RATES = [
    (r"^link_[ab]_rx\.status_sync$", 31.25, "clock-activity bit, one change per four receive clocks"),
    (r"^link_[ab]_rx\.(publish|fetch_pointer)_sync$", 31.25, "one 16-byte beat per step at 500 MB/s"),
    (r"^backend_tx\.frame_fifo\.(read|write)_pointer_sync$", 42.97, "one 16-byte beat per step at 687.5 MB/s"),
    (r"^backend_tx\.frames_sync$", 0.17, "one step per 748-symbol frame at 125 MHz"),
    (r"^link_[ab]_tx\.tlp_fifo\.(read|write)_pointer_sync$", 7.81, "one 16-byte beat per step at 125 MB/s"),
    (r"^trace\.record_fifo\.(read|write)_pointer_sync$", 10.0, "one 16-byte record per step at 160 MB/s"),
    (r"^trace\.readout_fifo\.(read|write)_pointer_sync$", 15.0, "one 4-byte word per step at 60 MB/s"),
    (r"^monitor\.(port_a|port_b|credit)_count_sync$", 125.0, "gray clock counter, one bit per 125 MHz clock"),
    (r"^monitor\.lock_sync$", 1.0, "PLL lock, at most once a microsecond (assumed bound)"),
]
EVENT_RATE = 1.0

# The frame FIFO's read side is reset by every core reset, so its output
# register is cleared whenever the write side's reset reaches it and never
# acts on a change that it sampled.
CLEARED_WITH_SOURCE = [("output_valid", "tx_left_clk")]

CLASSES = [
    ("level", "Two-flop level"),
    ("gray", "Gray pointer"),
    ("handshake", "Handshake request and acknowledge"),
    ("reset change", "One flop sampling another domain's reset change"),
    ("reset release", "Reset synchronizer release"),
]

# Registered outputs that sample a reset change of another domain, found by
# the source line of their process because synthesis renames them, and the
# two-flop levels that take a reset as data
RESET_CHANGE_SOURCES = [
    ("rtl/lib/async_fifo.sv", "ready_held <=", "ready_held"),
    ("rtl/lib/async_fifo.sv", "output_valid <=", "output_valid"),
    ("rtl/lib/sync_handshake.sv", "capture_held <=", "capture_held"),
]
RESET_LEVEL = re.compile(r"^(.*(frame_reset_level_sync|sdram_up_level|usb_up_level))\.first(\[\d+\])?$")
FIRST_STAGE = re.compile(r"^(.*)\.first(\[\d+\])?$")
CELL_SUFFIX = re.compile(r"_TRELLIS_FF_Q(_\d+)?$")
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def process_lines():
    """Give the file and line of the process that holds each registered output."""
    found = {}
    for path, marker, label in RESET_CHANGE_SOURCES:
        with open(os.path.join(ROOT, path), encoding="utf-8") as handle:
            lines = handle.read().split("\n")
        hits = [index for index, line in enumerate(lines) if marker in line]
        if not hits:
            raise CheckError(f"no '{marker}' in {path}")
        start = max(index for index in range(hits[0]) if "always_ff" in lines[index])
        found[f"{path}:{start + 1}."] = label
    return found


class CheckError(Exception):
    pass


def load_domains(crossings):
    clock_of_net = {}
    mhz = {}
    for domain in crossings["domains"]:
        mhz[domain["name"]] = domain["mhz"]
        for alias in domain.get("aliases", []):
            clock_of_net[alias] = domain["name"]
    kinds = {}
    ends = {}
    for row in crossings["crossings"]:
        kinds.setdefault(row["instance"], set()).add(row["kind"])
        ends.setdefault(row["instance"], []).append((row["source_domain"], row["destination_domain"]))
    return clock_of_net, mhz, kinds, ends


def domain_of(net, clock_of_net, mhz):
    if net is None:
        return None
    # nextpnr names a global clock net after the net that it buffers
    base = re.sub(r"^\$glbnet\$", "", net)
    if base in clock_of_net:
        return clock_of_net[base]
    return base if base in mhz else None


def classify(flop, kinds, processes):
    """Give the class and instance of a first flop, or None for any other flop.

    A synchronizer's first stage is loaded, without an enable, straight from
    a flop of another clock, and a reset synchronizer's first stage loads a
    constant. The names only tell which instance a flop belongs to."""
    for prefix, label in processes.items():
        if flop["source"].startswith(prefix):
            return "reset change", label
    names = (flop["net"], CELL_SUFFIX.sub("", flop["cell"]))
    for name in names:
        match = RESET_LEVEL.match(name)
        if match:
            return "reset change", match.group(1)
    wrapper = flop["source"].split(":")[0]
    if wrapper == "rtl/lib/reset_sync.sv":
        if flop["data_driver_type"] == "TRELLIS_FF":
            return None
        return "reset release", names[0].split(".stages")[0]
    # A PLL's lock output has no clock, so its level synchronizer is counted
    # like one fed from a flop of another clock.
    if wrapper != "rtl/lib/sync_level.sv" or flop["data_driver_type"] not in ("TRELLIS_FF", "EHXPLLL") \
       or flop["enabled"] or flop["data_driver_type"] == "TRELLIS_FF" and flop["data_driver_clock"] == flop["clock"]:
        return None
    for name in names:
        match = FIRST_STAGE.match(name)
        if match is None:
            continue
        instance = match.group(1)
        kind = kinds.get(instance, set())
        if kind & {"handshake request", "handshake acknowledge"}:
            return "handshake", instance
        if "gray pointer" in kind:
            return "gray", instance
        if "level" in kind:
            return "level", instance
    raise CheckError(f"first stage {flop['cell']} matches no listed crossing")


def data_rate(klass, instance, ends, mhz):
    """Give the rate of change in millions a second and its reason."""
    if klass in ("reset change", "reset release"):
        return EVENT_RATE, "reset at most once a microsecond (assumed bound)"
    if klass == "handshake":
        source, destination = ends[instance][0]
        period = 2.0 / mhz[source] + 2.0 / mhz[destination]
        return 1.0 / period, f"one change per two clocks of {source} and {destination}"
    for pattern, rate, reason in INSTANCE_RATES:
        if re.match(pattern, instance):
            return rate, reason
    return EVENT_RATE, "event level, at most once a microsecond (assumed bound)"


def mtbf_seconds(resolution_ns, tau_ns, t0_s, clock_mhz, data_mhz):
    exponent = resolution_ns / tau_ns
    return math.exp(min(exponent, 700.0)) / (t0_s * clock_mhz * 1e6 * data_mhz * 1e6)


def tau_limit_ps(resolution_ns, flops, t0_s, clock_mhz, data_mhz):
    """Give the tau at which flops of this kind together reach the target MTBF."""
    product = TARGET_YEARS * SECONDS_PER_YEAR * t0_s * clock_mhz * 1e6 * data_mhz * 1e6 * flops
    return 1000.0 * resolution_ns / math.log(product)


def same_clock_paths(report):
    """Give the timer's slowest path of every clock to itself, by clock net."""
    if "critical_paths" not in report:
        raise CheckError("section 'critical_paths' missing from the report")
    worst = {}
    for path in report["critical_paths"]:
        for key in ("from", "to", "path"):
            if key not in path:
                raise CheckError(f"a critical path of the report has no '{key}'")
        if path["from"] != path["to"] or not path["from"].startswith("posedge "):
            continue
        delay = sum(float(step["delay"]) for step in path["path"])
        worst[path["from"].split(" ", 1)[1]] = {"delay": delay, "start": path["path"][0]["from"]["cell"]}
    if not worst:
        raise CheckError("the report gives no path from a clock to itself")

    # Every clock's frequency must come from one of these paths, so that a
    # report cut short cannot pass.
    if "fmax" not in report:
        raise CheckError("section 'fmax' missing from the report")
    for clock, figures in report["fmax"].items():
        if clock not in worst:
            raise CheckError(f"the report gives {clock} a frequency but no path of its own")
        if abs(1000.0 / float(figures["achieved"]) - worst[clock]["delay"]) > TOLERANCE_NS:
            raise CheckError(f"{clock}: {figures['achieved']:.2f} MHz does not match its path of "
                             f"{worst[clock]['delay']:.3f} ns")
    return worst


def agreement(timed, report):
    """Compare the model with the timer. Give the failures and the lines to print."""
    failures = [f"model: {error}" for error in timed["errors"]]
    notes = []
    worst = same_clock_paths(report)

    # every step of every reported path
    steps = 0
    for path in timed["report_paths"]:
        for step in path["steps"]:
            steps += 1
            if step["model"] is None or abs(step["model"] - step["timer"]) > TOLERANCE_NS:
                failures.append(f"{step['type']} step to {step['cell']}.{step['port']} of the path {path['from']} "
                                f"to {path['to']}: model {step['model']}, timer {step['timer']:.3f} ns")
    if len(timed["report_paths"]) != len(report["critical_paths"]):
        failures.append(f"{len(report['critical_paths'])} reported paths, {len(timed['report_paths'])} recomputed")
    notes.append(f"{steps} steps of {len(timed['report_paths'])} reported paths recomputed")

    # the slowest path of each clock, from its reported start and from any flop
    for path in timed["report_paths"]:
        if path["from"] != path["to"] or not path["from"].startswith("posedge "):
            continue
        clock = path["from"].split(" ", 1)[1]
        model = timed["domains"].get(path["from"])
        line = f"{clock}: timer {path['timer']:.3f} ns from {path['start']}"
        if "model_from_start" in path:
            found = path["model_from_start"]
            if found is None or abs(found - path["timer"]) > TOLERANCE_NS:
                failures.append(f"{clock}: model gives {found} ns from the timer's start {path['start']}, "
                                f"timer {path['timer']:.3f} ns")
            if model is None or abs(model["path"] - path["timer"]) > TOLERANCE_NS:
                failures.append(f"{clock}: slowest flop path of the model {model and model['path']} ns, "
                                f"timer {path['timer']:.3f} ns")
            line += f", model {found:.3f} ns from the same flop" if found is not None else ""
        elif model is not None and model["path"] > path["timer"] + TOLERANCE_NS:
            failures.append(f"{clock}: model {model['path']:.3f} ns from {model['start']} exceeds the timer's "
                            f"{path['timer']:.3f} ns")
        if model is not None:
            line += f", model's slowest flop path {model['path']:.3f} ns"
        notes.append(line)

    # no synchronizer path above its clock's worst
    for flop in timed["flops"]:
        if flop["timed"] is None:
            continue
        clock = flop["clock"]
        if flop["edge"] != "posedge" or clock not in worst:
            failures.append(f"{flop['cell']}: clock {flop['edge']} {flop['clock']} has no reported path")
        elif flop["timed"]["path"] > worst[clock]["delay"] + TOLERANCE_NS:
            failures.append(f"{flop['cell']}: model path {flop['timed']['path']:.3f} ns exceeds the timer's "
                            f"worst {worst[clock]['delay']:.3f} ns of {clock}")
    return failures, notes


def evaluate(flops, crossings, classes=None):
    """Give one row per class, each with its flops' worst case and combined MTBF."""
    clock_of_net, mhz, kinds, ends = load_domains(crossings)
    processes = process_lines()
    rows = {key: [] for key, _ in CLASSES}
    for flop in flops:
        found = classify(flop, kinds, processes)
        if found is None:
            continue
        klass, instance = found
        domain = domain_of(flop["clock"], clock_of_net, mhz)
        if domain is None:
            raise CheckError(f"clock net {flop['clock']} of {flop['cell']} is no planned domain")
        if (instance, domain) in CLEARED_WITH_SOURCE:
            print(f"mtbf: {flop['cell']} ({instance} in {domain}) not counted, cleared with the reset that it samples")
            continue
        if flop["timed"] is None:
            raise CheckError(f"{flop['cell']} ({instance}) reaches no timed input of its own clock")
        rate, reason = data_rate(klass, instance, ends, mhz)
        resolution = 1000.0 / mhz[domain] - flop["timed"]["path"]
        rows[klass].append({"instance": instance, "domain": domain, "clock": mhz[domain], "rate": rate,
                            "reason": reason, "resolution": resolution, "cell": flop["cell"],
                            "path": flop["timed"], "mtbf": mtbf_seconds(resolution, ASSUMED_TAU_NS, ASSUMED_T0_S,
                                                                        mhz[domain], rate)})
    # every listed synchronizer must have a routed first stage
    seen = {entry["instance"] for entries in rows.values() for entry in entries}
    for instance, kind in sorted(kinds.items()):
        if kind & {"level", "gray pointer", "handshake request", "handshake acknowledge"} and instance not in seen:
            raise CheckError(f"no routed first stage for {instance}")
    result = []
    for key, title in CLASSES:
        entries = rows[key]
        if classes is not None and key not in classes:
            continue
        if not entries:
            raise CheckError(f"no flop of class '{title}' found")
        worst = min(entries, key=lambda entry: entry["mtbf"])
        combined = 1.0 / sum(1.0 / entry["mtbf"] for entry in entries)
        limit = min(tau_limit_ps(entry["resolution"], len(entries), ASSUMED_T0_S, entry["clock"], entry["rate"])
                    for entry in entries)
        result.append({"key": key, "title": title, "flops": len(entries), "worst": worst, "combined": combined,
                       "tau_limit": limit, "cells": {entry["cell"] for entry in entries}})
    return result


def years(seconds):
    value = seconds / SECONDS_PER_YEAR
    if value > 1e300:
        return "above 1e300"
    return f"{value:.1e}"


def synchronizer_starts(result, timed):
    """Name every clock whose reported slowest path starts at a counted first flop."""
    counted = set().union(*(row["cells"] for row in result))
    lines = []
    for path in timed["report_paths"]:
        if path["from"] == path["to"] and path["start"] in counted:
            lines.append(f"the timer's slowest path of {path['from'].split(' ', 1)[1]} starts at the first flop "
                         f"{path['start']}: timer {path['timer']:.3f} ns, model {path['model_from_start']:.3f} ns")
    return lines or ["no reported slowest path of a clock starts at a counted first flop"]


def render(result, source):
    header = ("Class", "Flops", "Worst instance", "Clock (MHz)", "Changes (M/s)", "t_r (ns)",
              "MTBF of class (years)", "Tau limit (ps)")
    lines = []
    for row in result:
        worst = row["worst"]
        lines.append((row["title"], str(row["flops"]), f"``{worst['instance']}``", f"{worst['clock']:.0f}",
                      f"{worst['rate']:.2f}", f"{worst['resolution']:.2f}", years(row["combined"]),
                      f"{row['tau_limit']:.0f}"))
    total = 1.0 / sum(1.0 / row["combined"] for row in result)
    lines.append(("All classes", str(sum(row["flops"] for row in result)), "", "", "", "", years(total), ""))
    widths = [max(len(header[index]), *(len(line[index]) for line in lines)) for index in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    text = [rule, " ".join(header[index].ljust(widths[index]) for index in range(len(header))).rstrip(), rule]
    for line in lines:
        text.append(" ".join(line[index].ljust(widths[index]) for index in range(len(line))).rstrip())
    text.append(rule)
    return f"The figures below come from {source}.\n\n" + "\n".join(text) + "\n"


def update_doc(path, table):
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    start = ".. mtbf table start\n"
    end = ".. mtbf table end\n"
    if text.count(start) != 1 or text.count(end) != 1:
        raise CheckError(f"{path} needs exactly one pair of mtbf table markers")
    before, rest = text.split(start)
    _, after = rest.split(end)
    with open(path, "w", encoding="utf-8") as handle:
        handle.write(before + start + "\n" + table + "\n" + end + after)


def check(result):
    failures = []
    for row in result:
        if row["combined"] < TARGET_YEARS * SECONDS_PER_YEAR:
            failures.append(f"{row['title']}: MTBF {years(row['combined'])} years below {TARGET_YEARS:.0f} "
                            f"(worst {row['worst']['cell']}, t_r {row['worst']['resolution']:.2f} ns)")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Synchronizer MTBF per class of crossing.")
    parser.add_argument("--crossings", required=True, help="crossings.json of the structural check")
    parser.add_argument("--delays", help="output of scripts/sync_slack.py on a routed design")
    parser.add_argument("--report", help="nextpnr report.json of the same run")
    parser.add_argument("--seed", default="1", help="seed named in the table's source line")
    parser.add_argument("--commit", default="", help="text after the design in the source line, such as ' of ``1c05132``'")
    parser.add_argument("--doc", help="document with the mtbf table markers")
    parser.add_argument("--update-doc", action="store_true")
    arguments = parser.parse_args()

    try:
        with open(arguments.crossings) as handle:
            crossings = json.load(handle)
        if arguments.delays is None or arguments.report is None:
            raise CheckError("no routed delays or report given; run on a routed seed (make mtbf)")
        with open(arguments.delays) as handle:
            timed = json.load(handle)
        with open(arguments.report) as handle:
            report = json.load(handle)
        print(f"mtbf: {len(timed['flops'])} first flops, cell arcs from {timed['database']}, "
              f"tau {1000 * ASSUMED_TAU_NS:.0f} ps and T0 {ASSUMED_T0_S:.0e} s assumed")
        failures, notes = agreement(timed, report)
        for line in notes:
            print(f"mtbf: {line}")
        result = evaluate(timed["flops"], crossings)
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"mtbf: FAIL {error}")
        return 1

    for line in failures:
        print(f"mtbf: FAIL timer disagrees, {line}")
    for line in synchronizer_starts(result, timed):
        print(f"mtbf: {line}")
    for row in result:
        worst = row["worst"]
        print(f"mtbf: {row['title']}: {row['flops']} flops, worst {worst['cell']} in {worst['domain']}, "
              f"t_r {worst['resolution']:.2f} ns ({worst['path']['cells']} cells to {worst['path']['end']}), "
              f"{worst['rate']:.2f} M/s ({worst['reason']}), class MTBF {years(row['combined'])} years, "
              f"tau limit {row['tau_limit']:.0f} ps")
    misses = check(result)
    for line in misses:
        print(f"mtbf: FAIL {line}")
    status = 1 if failures or misses else 0

    if arguments.update_doc and arguments.doc and not status:
        source = (f"seed {arguments.seed} of the routed design{arguments.commit}, with the cell and route delays "
                  f"of nextpnr's timer")
        update_doc(arguments.doc, render(result, source))
        print(f"mtbf: table written to {arguments.doc}")
    print(f"mtbf: {'FAIL' if status else 'PASS'}")
    return status


if __name__ == "__main__":
    sys.exit(main())
