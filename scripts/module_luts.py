#!/usr/bin/env python3
# Per-module cell counts

import argparse
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SYNTH = "flow/synth.sh"
WHOLE_TOP = "fetch_engine_top"
MODULES = ["command_context", "prp_sgl_walker", "read_issuer", "completion_reorder"]
COLUMNS = ["LUT4", "CCU2C", "TRELLIS_DPR16X4", "DP16KD", "TRELLIS_FF"]

# Walker unit baseline, the LUT4 counts of release 1.0 (commit 6790838) in its
# make module-luts run. The unit fails its growth bar at 110% of the sum.
WALKER_UNIT = {"command_context": 3874, "prp_sgl_walker": 1583}
GROWTH_PERCENT = 110


def synth_commands():
    """Give the cell library and the Yosys commands of the whole-design synthesis, as flow/synth.sh has them."""
    text = open(os.path.join(ROOT, SYNTH)).read()
    cells = re.search(r"^cells=(\S+)$", text, re.MULTILINE)
    commands = re.search(r'yosys -q -l "\$output/synth.log" -p "\n(.*?)\n"', text, re.DOTALL)
    if not cells or not commands or len(re.findall(r"--?top " + WHOLE_TOP, commands.group(1))) != 2:
        sys.exit(f"module-luts: FAIL, the Yosys commands of {SYNTH} were not found")
    return cells.group(1), commands.group(1)


def sources():
    folders = sorted(os.listdir(os.path.join(ROOT, "rtl")))
    files = [os.path.join("rtl", folder, name) for folder in folders if folder != "pkg"
             for name in sorted(os.listdir(os.path.join(ROOT, "rtl", folder))) if name.endswith(".sv")]
    return ["rtl/pkg/engine_pkg.sv"] + sorted(files)


def read_counts(path):
    """Give the cell counts of a Yosys stat report, checking that every listed cell was read."""
    lines = open(path).read().split("\n")
    totals = [index for index, line in enumerate(lines) if re.fullmatch(r"\s*(\d+) cells", line)]
    if len(totals) != 1:
        raise ValueError(f"{path}: expected one cell total, found {len(totals)}")
    total = int(lines[totals[0]].split()[0])
    counts = {}
    for line in lines[totals[0] + 1:]:
        if not line.strip():
            break
        match = re.fullmatch(r"\s*(\d+)\s+(\S+)", line)
        if not match:
            raise ValueError(f"{path}: unparsed line '{line.strip()}'")
        counts[match.group(2)] = int(match.group(1))
    if sum(counts.values()) != total:
        raise ValueError(f"{path}: listed cells add up to {sum(counts.values())}, not {total}")
    for needed in ("LUT4", "TRELLIS_FF"):
        if needed not in counts:
            raise ValueError(f"{path}: no {needed} count")
    return total, counts


def growth_bar(luts, baseline):
    """Give the verdict line of the walker unit's growth bar, and whether it passed."""
    missing = [module for module in WALKER_UNIT if module not in luts]
    if missing:
        return f"module-luts: walker unit FAIL, no LUT4 count for {' '.join(missing)}", False
    unit = sum(luts[module] for module in WALKER_UNIT)
    limit = (baseline * GROWTH_PERCENT + 99) // 100
    growth = 100.0 * (unit / baseline - 1.0)
    passed = unit < limit
    return (f"module-luts: walker unit {unit} LUT4 ({' + '.join(str(luts[module]) for module in WALKER_UNIT)}), "
            f"{growth:+.1f}% against {baseline}, fails at {limit}: {'PASS' if passed else 'FAIL'}"), passed


def planted_growth():
    """Judge planted counts with the growth bar and give 0 when each is judged as it should be."""
    baseline = sum(WALKER_UNIT.values())
    limit = (baseline * GROWTH_PERCENT + 99) // 100
    context = WALKER_UNIT["command_context"]
    cases = [
        ("release 1.0 counts", dict(WALKER_UNIT), True),
        ("one LUT4 below the bar", {"command_context": context, "prp_sgl_walker": limit - 1 - context}, True),
        ("at the bar", {"command_context": context, "prp_sgl_walker": limit - context}, False),
        ("walker count missing", {"command_context": context}, False),
    ]
    wrong = 0
    for label, luts, should_pass in cases:
        line, passed = growth_bar(luts, baseline)
        wrong += passed != should_pass
        print(f"module-luts: planted {label:<24} {'right' if passed == should_pass else 'WRONG'}: "
              f"{line.removeprefix('module-luts: ')}")
    print(f"module-luts: {len(cases) - wrong} of {len(cases)} planted cases judged right")
    return 1 if wrong else 0


def counts_from_summary(path):
    """Give the LUT4 count of each module in a summary written by this script."""
    luts = {}
    for line in open(path).read().split("\n"):
        fields = line.split()
        if len(fields) == len(COLUMNS) + 2 and fields[1].isdigit():
            luts[fields[0]] = int(fields[1])
    return luts


def main():
    parser = argparse.ArgumentParser(description="Synthesize modules alone with the whole-design settings.")
    parser.add_argument("--output", default="build/module_luts")
    parser.add_argument("--baseline", type=int, default=sum(WALKER_UNIT.values()),
                        help="walker unit LUT4 baseline, release 1.0's if not given")
    parser.add_argument("--counts", metavar="SUMMARY", help="judge the counts of an earlier summary, without synthesis")
    parser.add_argument("--plant", action="store_true", help="judge planted counts only, without synthesis")
    parser.add_argument("modules", nargs="*", default=MODULES)
    arguments = parser.parse_args()
    if arguments.plant:
        return planted_growth()
    if arguments.baseline != sum(WALKER_UNIT.values()):
        print(f"module-luts: baseline {arguments.baseline} LUT4 given, not release 1.0's {sum(WALKER_UNIT.values())}")
    if arguments.counts:
        try:
            luts = counts_from_summary(arguments.counts)
        except OSError as error:
            print(f"module-luts: FAIL, {error}")
            return 1
        print(f"module-luts: counts of {arguments.counts}")
        line, passed = growth_bar(luts, arguments.baseline)
        print(line)
        return 0 if passed else 1
    os.chdir(ROOT)
    cells, commands = synth_commands()
    files = " ".join(sources())
    commit = subprocess.run(["git", "describe", "--always", "--dirty"], capture_output=True, text=True).stdout.strip()

    rows = []
    failed = []
    for module in arguments.modules:
        output = os.path.join(arguments.output, module)
        os.makedirs(output, exist_ok=True)
        for stale in ("utilisation.txt", "synth.log"):
            if os.path.exists(os.path.join(output, stale)):
                os.remove(os.path.join(output, stale))

        # put the module in the place of the whole design's top
        script = re.sub(r"(--?top) " + WHOLE_TOP + r"\b", r"\1 " + module, commands)
        script = (script.replace("fetch_engine.json", f"{module}.json").replace("$cells", cells)
                  .replace("$*", files).replace("$output", output))
        print(f"module-luts: synthesizing {module}", flush=True)
        started = time.time()
        result = subprocess.run(["yosys", "-q", "-l", os.path.join(output, "synth.log"), "-p", script],
                                capture_output=True, text=True, env=dict(os.environ, TMPDIR="/tmp"))
        if result.returncode != 0:
            print(f"module-luts: {module} synthesis failed (exit {result.returncode}, log {output}/synth.log)")
            failed.append(module)
            continue
        try:
            total, counts = read_counts(os.path.join(output, "utilisation.txt"))
        except (OSError, ValueError) as error:
            print(f"module-luts: {module}: {error}")
            failed.append(module)
            continue
        rows.append([module] + [counts.get(column, 0) for column in COLUMNS] + [total])
        print(f"module-luts: {module} {counts['LUT4']} LUT4 ({time.time() - started:.0f} s)", flush=True)

    if failed:
        print(f"module-luts: FAIL, {' '.join(failed)}")
        return 1
    header = ["module"] + COLUMNS + ["cells"]
    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
    table = [f"Cells of each module synthesized alone with the commands of {SYNTH}, tree {commit}",
             "Parameters are the module defaults, as in port A's instances.", ""]
    for row in [header] + rows:
        table.append("  ".join(str(value).rjust(width) if index else str(value).ljust(width)
                               for index, (value, width) in enumerate(zip(row, widths))))
    with open(os.path.join(arguments.output, "summary.txt"), "w") as handle:
        handle.write("\n".join(table) + "\n")
    print("\n".join(table))
    print(f"module-luts: wrote {arguments.output}/summary.txt")

    # judge the walker unit against its baseline
    if not set(WALKER_UNIT) & set(arguments.modules):
        print("module-luts: walker unit not synthesized, growth bar not judged")
        return 0
    line, passed = growth_bar({row[0]: row[1] for row in rows}, arguments.baseline)
    print(line)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
