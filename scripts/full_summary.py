#!/usr/bin/env python3
# Summary of the full-size runs

import argparse
import os
import re
import subprocess
import sys


def read(path):
    try:
        with open(path, encoding="utf-8", errors="replace") as handle:
            return handle.read()
    except OSError:
        return None


def matching(text, pattern):
    return [line for line in text.splitlines() if re.search(pattern, line)] if text else []


# lines worth keeping from each stage's log
EXCERPTS = {
    "synth": r"^\s+\d+ cells$|^\s+\d+\s+(LUT4|TRELLIS_FF|DP16KD)$",
    "test-full": r"^\[\d+/\d+\] (PASS|FAIL)|passed, \d+ failed$|    log:",
    "coverage": r"^coverage: RTL line coverage|^total |passed, \d+ failed$|^coverage: FAIL",
    "pnr-seeds": r"^(domain|core_clk|sdram_clk|usb_clk|port_[ab]_rx_clk|credit_rx_clk|tx_(left|right)_clk) |^pnr-seeds:|^pnr: seed \d+ FAIL",
    "routed-checks": r"^routed-checks:|^cdc_check: (PASS|FAIL)|^budget_routed: (PASS|FAIL)|FAIL",
    "mtbf-seeds": r"^mtbf(-seeds)?:",
    "bitstream": r"^bitstream:|rror",
    "fourstate": r"^(PASS|FAIL)",
    "netlist-smoke": r"^(PASS|FAIL)|passed, \d+ failed$",
    "margin-check": r"^(domain|core_clk|sdram_clk|usb_clk|port_[ab]_rx_clk|credit_rx_clk|tx_(left|right)_clk) "
                    r"|^margin-check: (PASS|FAIL)",
    "netlist-planted": r"caught in|not caught|not planted|caught, \d+ missed$|^netlist_plant:",
    "module-luts": r"^\S+\s+\d+|^module-luts: (walker unit|FAIL)",
    "reset-probe-faults": r"^planted fault .*(caught|FAIL)|passed, \d+ failed$",
    "unit-tagloop-planted": r"^plant: .*(caught|FAIL)|^plant: \d+ caught",
    "context-sgl-planted": r"^planted fault .*(caught|FAIL)|passed, \d+ failed$",
    "diag-planted": r"^planted fault .*(caught|FAIL)|^missed: |^\d+ faults, \d+ missed$",
    "ooc-release": r"^  \S+: ooc: \S+: [0-9.]+ MHz|^ooc-release: ",
    "unit-host-link-tx-seeds": r"^host_link_tx_tb seed \d+: FAIL|FAIL: |^unit-host-link-tx-seeds:",
    "reorder-proof": r"^reorder-proof: ",
}

# a stage whose log lacks its own verdict line did not finish
VERDICTS = {
    "synth": r"^\s+\d+ cells$",
    "test-full": r"^\d+ passed, 0 failed$",
    "coverage": r"^coverage: RTL line coverage .*: met$",
    "pnr-seeds": r"^pnr-seeds: PASS",
    "routed-checks": r"^routed-checks: PASS",
    "mtbf-seeds": r"^mtbf-seeds: PASS",
    "bitstream": r"^bitstream: wrote",
    "fourstate": r"^PASS fourstate",
    "netlist-smoke": r"^\d+ passed, 0 failed$",
    "margin-check": r"^margin-check: PASS",
    "netlist-planted": r"^[1-9]\d* caught, 0 missed$",
    "module-luts": r"^module-luts: walker unit .* PASS$",
    "reset-probe-faults": r"^[1-9]\d* passed, 0 failed$",
    "unit-tagloop-planted": r"^plant: [1-9]\d* caught, 0 missed$",
    "context-sgl-planted": r"^[1-9]\d* passed, 0 failed$",
    "diag-planted": r"^[1-9]\d* faults, 0 missed$",
    "ooc-release": r"^ooc-release: PASS",
    "unit-host-link-tx-seeds": r"^unit-host-link-tx-seeds: PASS",
    "reorder-proof": r"^reorder-proof: 3 of 3 planted faults caught$",
}


def seed_table(seeds):
    lines = []
    for seed in seeds:
        summary = read(f"build/flow/seed{seed}/summary.txt")
        if summary is None:
            summary = read(f"build/flow/seed{seed}/summary.partial")
            if summary is None:
                lines.append(f"seed {seed}: no report, place and route did not finish")
                continue
            lines.append(f"seed {seed}: FAILED")
        else:
            lines.append(f"seed {seed}:")
        lines += ["  " + line for line in matching(summary, r"^(\S+_clk|LUT4|FF|LUT RAM|DP16KD) |^hold:|FAIL")]
    return lines


def main():
    parser = argparse.ArgumentParser(description="Summarize the logs of make full")
    parser.add_argument("--dir", required=True)
    parser.add_argument("--seeds", default="1 2 3 4")
    parser.add_argument("stages", nargs="+")
    arguments = parser.parse_args()

    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                           capture_output=True, text=True).stdout.strip()
    out = [f"full: commit {commit or 'unknown'}{' with uncommitted changes' if dirty else ''}"]
    failed = []
    for stage in arguments.stages:
        status_text = read(os.path.join(arguments.dir, stage + ".status"))
        log = read(os.path.join(arguments.dir, stage + ".log"))
        if status_text is None or log is None:
            verdict = "NOT RUN"
        elif status_text.strip() != "0":
            verdict = f"FAIL (exit {status_text.strip()})"
        elif stage in VERDICTS and not matching(log, VERDICTS[stage]):
            verdict = "FAIL (exit 0 but no verdict line)"
        else:
            verdict = "PASS"
        if verdict != "PASS":
            failed.append(stage)
        out.append(f"{stage:<22} {verdict}")
        out += ["    " + line for line in matching(log, EXCERPTS.get(stage, r"^$"))[-40:]]
    out.append("place and route per seed:")
    out += ["    " + line for line in seed_table(arguments.seeds.split())]
    out.append(f"full: {'FAIL, ' + ' '.join(failed) if failed else 'PASS'}")

    text = "\n".join(out) + "\n"
    with open(os.path.join(arguments.dir, "summary.txt"), "w", encoding="utf-8") as handle:
        handle.write(text)
    print(text, end="")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
