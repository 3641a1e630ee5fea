#!/usr/bin/env python3
# Closure margin on every seed

import argparse
import json
import os
import re
import sys
import tempfile

from pnr_report import DOMAINS

MARGIN = 0.05
SEEDS_NEEDED = 4

# The core clock carries 10%, because each later change of the core spends
# some of its headroom.
DOMAIN_MARGINS = {"core_clk": 0.10}


def margin(domain):
    return DOMAIN_MARGINS.get(domain, MARGIN)


def least(domain, target):
    return target * (1.0 + margin(domain))


def seed_name(directory):
    return os.path.basename(os.path.normpath(directory))


def read_fmax(directory):
    """Give the fmax section of a seed's report, or the reason it cannot be read."""
    path = os.path.join(directory, "report.json")
    try:
        with open(path) as handle:
            fmax = json.load(handle)["fmax"]
        if not isinstance(fmax, dict):
            raise TypeError("fmax is not a table")
    except (OSError, ValueError, KeyError, TypeError) as error:
        return None, f"{path} cannot be read ({error})"
    if not os.path.exists(os.path.join(directory, "summary.txt")):
        return fmax, f"{directory}/summary.txt missing, the seed did not pass its place-and-route report"
    return fmax, None


def check(directories):
    """Give the table rows and the failure lines for a list of seed directories."""
    failures = []
    if len(directories) < SEEDS_NEEDED:
        failures.append(f"FAIL {len(directories)} seeds given, the rule needs {SEEDS_NEEDED}")
    columns = []
    for directory in directories:
        fmax, problem = read_fmax(directory)
        if problem:
            failures.append(f"FAIL {seed_name(directory)}: {problem}")
        columns.append(fmax)

    rows = []
    for domain, pattern, target in DOMAINS:
        cells = []
        for directory, fmax in zip(directories, columns):
            if fmax is None:
                cells.append("no report")
                continue
            try:
                values = [float(entry["achieved"]) for name, entry in fmax.items() if re.search(pattern, name)]
            except (KeyError, TypeError, ValueError) as error:
                failures.append(f"FAIL {domain} {seed_name(directory)}: unreadable entry ({error})")
                cells.append("unreadable")
                continue
            if not values:
                failures.append(f"FAIL {domain} {seed_name(directory)}: no clock net in the report")
                cells.append("missing")
                continue
            achieved = min(values)
            above = 100.0 * (achieved / target - 1.0)
            cells.append(f"{achieved:.2f} {above:+.1f}%")
            if achieved < least(domain, target):
                failures.append(f"FAIL {domain} {seed_name(directory)}: {achieved:.2f} MHz, {above:+.1f}% "
                                f"against {target:g} MHz, below {least(domain, target):.2f} MHz")
        rows.append((domain, target, cells))
    return rows, failures


def report(directories):
    rows, failures = check(directories)
    names = [seed_name(directory) for directory in directories]
    print(f"margin-check: core_clk at least {100 * margin('core_clk'):.0f}% and every other clock "
          f"{100 * MARGIN:.0f}% above its target on every seed")
    print(f"{'domain':<16} {'target':>7} {'least':>7}  " + "  ".join(f"{name:>15}" for name in names))
    for domain, target, cells in rows:
        print(f"{domain:<16} {target:>7.1f} {least(domain, target):>7.2f}  " + "  ".join(f"{cell:>15}" for cell in cells))
    for line in failures:
        print(f"margin-check: {line}")
    if failures:
        print(f"margin-check: FAIL, {len(failures)} misses")
        return 1
    print(f"margin-check: PASS on {' '.join(names)}")
    return 0


# clock net names as nextpnr gives them
NETS = {
    "core_clk": "core_clk",
    "sdram_clk": "sdram_clk",
    "usb_clk": "usb_clk",
    "port_a_rx_clk": "$glbnet$link_a_rx.link_clock",
    "port_b_rx_clk": "$glbnet$link_b_rx.link_clock",
    "credit_rx_clk": "credit_rx_clk",
    "tx_left_clk": "$glbnet$tx_left_clk",
    "tx_right_clk": "$glbnet$tx_right_clk",
}


def write_seed(folder, name, factors, summary=True, drop=None):
    """Write a seed folder whose clocks run at the given factors of their targets."""
    directory = os.path.join(folder, name)
    os.makedirs(directory)
    fmax = {}
    for domain, pattern, target in DOMAINS:
        if domain == drop:
            continue
        net = NETS[domain]
        fmax[net] = {"achieved": target * factors.get(domain, 1.15), "constraint": target}
    with open(os.path.join(directory, "report.json"), "w") as handle:
        json.dump({"fmax": fmax, "utilization": {}, "critical_paths": []}, handle)
    if summary:
        with open(os.path.join(directory, "summary.txt"), "w") as handle:
            handle.write("pnr_report: PASS\n")
    return directory


def planted():
    """Run the check on written seed folders and give 0 when each case is judged as it should be."""
    cases = [
        ("every clock 15% above", [{}] * 4, {}, True),
        ("core_clk exactly 10% above", [{"core_clk": 1.10}] + [{}] * 3, {}, True),
        ("core_clk 54.99 MHz", [{}, {}, {"core_clk": 54.99 / 50}, {}], {}, False),
        ("core_clk as release 1.3 seed 2", [{}, {"core_clk": 52.55 / 50}, {}, {}], {}, False),
        ("sdram_clk exactly 5% above", [{}, {}, {}, {"sdram_clk": 1.05}], {}, True),
        ("tx_left_clk 5% above less 0.01 MHz", [{}, {"tx_left_clk": 1.05 - 0.01 / 125}, {}, {}], {}, False),
        ("tx_left_clk as release 1.1 seed 2", [{}, {"tx_left_clk": 125.36 / 125}, {}, {}], {}, False),
        ("usb_clk missing from one report", [{}] * 4, {"drop": ("seed3", "usb_clk")}, False),
        ("one report missing", [{}] * 4, {"no_report": "seed4"}, False),
        ("seed without its summary", [{}] * 4, {"no_summary": "seed2"}, False),
        ("three seeds only", [{}] * 3, {}, False),
    ]
    wrong = 0
    for label, factors, options, should_pass in cases:
        with tempfile.TemporaryDirectory() as folder:
            directories = []
            for index, seed_factors in enumerate(factors, 1):
                name = f"seed{index}"
                drop = options["drop"][1] if options.get("drop", ("",))[0] == name else None
                directory = write_seed(folder, name, seed_factors, options.get("no_summary") != name, drop)
                if options.get("no_report") == name:
                    os.remove(os.path.join(directory, "report.json"))
                directories.append(directory)
            rows, failures = check(directories)
        passed = not failures
        verdict = "right" if passed == should_pass else "WRONG"
        wrong += passed != should_pass
        shown = failures[0] if failures else "no miss"
        print(f"margin-check: planted {label:<36} {'PASS' if passed else 'FAIL'}, {verdict}: {shown}")
    print(f"margin-check: {len(cases) - wrong} of {len(cases)} planted cases judged right")
    return 1 if wrong else 0


def main():
    parser = argparse.ArgumentParser(description="Check every clock's margin above its target on each seed")
    parser.add_argument("seeds", nargs="*", help="seed folders of the place and route")
    parser.add_argument("--plant", action="store_true", help="check the check on written seed folders instead")
    arguments = parser.parse_args()
    if arguments.plant:
        return planted()
    return report(arguments.seeds)


if __name__ == "__main__":
    sys.exit(main())
