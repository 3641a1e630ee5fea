#!/usr/bin/env python3
# Place-and-route report

import argparse
import json
import re
import sys

# Every clock domain of the design, matched against nextpnr's clock net
# names, with the specification's frequency in MHz.
DOMAINS = [
    ("core_clk", r"^(\$glbnet\$)?core_clk$", 50.0),
    ("sdram_clk", r"^(\$glbnet\$)?sdram_clk$", 100.0),
    ("usb_clk", r"^(\$glbnet\$)?usb_clk$", 60.0),
    ("port_a_rx_clk", r"^(\$glbnet\$)?link_a_rx\.", 125.0),
    ("port_b_rx_clk", r"^(\$glbnet\$)?link_b_rx\.", 125.0),
    ("credit_rx_clk", r"^(\$glbnet\$)?credit_rx_clk$", 125.0),
    ("tx_left_clk", r"^(\$glbnet\$)?tx_left_clk$", 125.0),
    ("tx_right_clk", r"^(\$glbnet\$)?tx_right_clk$", 125.0),
]

# Resources reported, as (label, nextpnr cell type)
RESOURCES = [
    ("LUT4", "TRELLIS_COMB"),
    ("FF", "TRELLIS_FF"),
    ("LUT RAM", "TRELLIS_RAMW"),
    ("DP16KD", "DP16KD"),
    ("MULT18X18D", "MULT18X18D"),
    ("EHXPLLL", "EHXPLLL"),
    ("CLKDIVF", "CLKDIVF"),
    ("ECLKSYNCB", "ECLKSYNCB"),
    ("ECLKBRIDGECS", "ECLKBRIDGECS"),
    ("DCCA", "DCCA"),
    ("I/O", "TRELLIS_IO"),
    ("IOLOGIC", "IOLOGIC"),
]

CLOCK_CELLS = ("EHXPLLL", "CLKDIVF", "ECLKSYNCB", "TRELLIS_ECLKBUF", "ECLKBRIDGECS", "DCCA")

# Log lines that mean a constraint or a pin was not applied
LOG_FAILURES = [
    r"does not exist in design, ignoring",
    r"^ERROR",
    r"Warning: .*(unconstrained|not constrained|ignoring)",
    r"Hold/min time violation for",
]


def fail(message):
    print(f"pnr_report: FAIL {message}")
    return 1


def load_report(path):
    with open(path) as handle:
        report = json.load(handle)
    for section in ("fmax", "utilization", "critical_paths"):
        if section not in report:
            raise KeyError(f"section '{section}' missing from {path}")
    return report


# Domains whose logic is not built yet. They are reported as open, never as
# met, and a domain listed here that has gained logic fails the report until
# it is taken off the list.
NOT_BUILT = {}


def check_clocks(report):
    failures = 0
    fmax = report["fmax"]
    claimed = set()
    print(f"{'domain':<16} {'clock net':<36} {'target':>8} {'achieved':>9}  result")
    for domain, pattern, target in DOMAINS:
        nets = [name for name in fmax if re.search(pattern, name)]
        if domain in NOT_BUILT:
            if nets:
                print(f"{domain:<16} {nets[0]:<36} {target:>8.1f} {'-':>9}  FAIL (has logic, but is listed as not built)")
                failures += 1
                claimed.update(nets)
            else:
                print(f"{domain:<16} {'(no logic)':<36} {target:>8.1f} {'-':>9}  OPEN: {NOT_BUILT[domain]}")
            continue
        if not nets:
            print(f"{domain:<16} {'(no clock net with paths)':<36} {target:>8.1f} {'-':>9}  FAIL")
            failures += 1
            continue
        for name in nets:
            claimed.add(name)
            entry = fmax[name]
            achieved = float(entry["achieved"])
            constraint = float(entry["constraint"])
            result = "PASS"
            if abs(constraint - target) > 0.01:
                result = f"FAIL (constrained at {constraint:g})"
                failures += 1
            elif achieved < target:
                result = "FAIL"
                failures += 1
            print(f"{domain:<16} {name:<36} {target:>8.1f} {achieved:>9.2f}  {result}")
    for name in sorted(set(fmax) - claimed):
        entry = fmax[name]
        print(f"{'(unplanned)':<16} {name:<36} {float(entry['constraint']):>8.1f} "
              f"{float(entry['achieved']):>9.2f}  FAIL")
        failures += 1
    return failures


def print_utilisation(report):
    usage = report["utilization"]
    print()
    print(f"{'resource':<14} {'used':>7} {'available':>10} {'share':>7}")
    for label, cell_type in RESOURCES:
        if cell_type not in usage:
            raise KeyError(f"resource {cell_type} missing from the utilisation section")
        used = int(usage[cell_type]["used"])
        available = int(usage[cell_type]["available"])
        share = 100.0 * used / available if available else 0.0
        print(f"{label:<14} {used:>7} {available:>10} {share:>6.1f}%")


def print_paths(report, count):
    print()
    print("worst paths by slack")
    targets = {name: float(entry["constraint"]) for name, entry in report["fmax"].items()}
    ranked = []
    for path in report["critical_paths"]:
        total = sum(float(step["delay"]) for step in path["path"])
        clock = path["to"].split(" ", 1)[-1]
        period = 1000.0 / targets[clock] if clock in targets else float("nan")
        ranked.append((period - total, total, path))
    ranked.sort(key=lambda item: item[0])
    for slack, total, path in ranked[:count]:
        steps = path["path"]
        start = steps[0]["from"]["cell"] if steps else "?"
        end = steps[-1]["to"]["cell"] if steps else "?"
        print(f"  slack {slack:7.3f} ns, delay {total:7.3f} ns, {path['from']} -> {path['to']}, "
              f"{len(steps)} steps")
        print(f"      from {start}")
        print(f"      to   {end}")


def print_clock_sites(routed_path):
    with open(routed_path) as handle:
        design = json.load(handle)
    print()
    print("clock cells")
    found = 0
    for module in design["modules"].values():
        for name, cell in sorted(module.get("cells", {}).items()):
            if cell["type"] in CLOCK_CELLS:
                bel = cell["attributes"].get("NEXTPNR_BEL", "unplaced")
                print(f"  {cell['type']:<16} {bel:<26} {name}")
                found += 1
    if found == 0:
        raise KeyError(f"no clock cells in {routed_path}")


def check_log(log_path):
    failures = 0
    with open(log_path) as handle:
        lines = handle.read().splitlines()
    for line in lines:
        for pattern in LOG_FAILURES:
            if re.search(pattern, line):
                print(f"pnr_report: log: {line.strip()}")
                failures += 1
                break
    # nextpnr prints the hold count only when it is above zero
    hold = [re.search(r"(\d+) Hold/min time violations", line) for line in lines]
    hold = [int(match.group(1)) for match in hold if match]
    print(f"hold: {hold[-1] if hold else 0} violations in the final timing report")
    if not any("Program finished normally" in line for line in lines):
        print("pnr_report: log: nextpnr did not finish normally")
        failures += 1
    return failures


def compare(directories):
    columns = []
    for directory in directories:
        try:
            columns.append(load_report(f"{directory}/report.json")["fmax"])
        except (OSError, KeyError, ValueError):
            columns.append(None)
    print(f"{'domain':<16} {'target':>7} " + " ".join(f"{directory.rsplit('/', 1)[-1]:>10}"
                                                     for directory in directories))
    for domain, pattern, target in DOMAINS:
        cells = []
        for fmax in columns:
            if fmax is None:
                cells.append("no report")
                continue
            values = [float(entry["achieved"]) for name, entry in fmax.items()
                      if re.search(pattern, name)]
            cells.append(f"{min(values):.2f}" if values else "-")
        print(f"{domain:<16} {target:>7.1f} " + " ".join(f"{cell:>10}" for cell in cells))
    return 0


def main():
    if len(sys.argv) > 1 and sys.argv[1] == "--compare":
        return compare(sys.argv[2:])

    parser = argparse.ArgumentParser(description="Summarize a nextpnr-ecp5 run")
    parser.add_argument("report", help="nextpnr --report JSON")
    parser.add_argument("--routed", help="nextpnr --write JSON, for the clock cell sites")
    parser.add_argument("--log", help="nextpnr log, checked for ignored constraints")
    parser.add_argument("--paths", type=int, default=3, help="worst paths to list")
    arguments = parser.parse_args()

    print(f"pnr_report: reading {arguments.report}")
    failures = 0
    try:
        report = load_report(arguments.report)
        failures += check_clocks(report)
        print_utilisation(report)
        print_paths(report, arguments.paths)
        if arguments.routed:
            print_clock_sites(arguments.routed)
        if arguments.log:
            failures += check_log(arguments.log)
    except (OSError, KeyError, TypeError, ValueError) as error:
        return fail(str(error))

    print()
    if failures:
        return fail(f"{failures} problem(s)")
    print("pnr_report: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
