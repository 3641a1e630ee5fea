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


def main():
    parser = argparse.ArgumentParser(description="Synthesize modules alone with the whole-design settings.")
    parser.add_argument("--output", default="build/module_luts")
    parser.add_argument("modules", nargs="*", default=MODULES)
    arguments = parser.parse_args()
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
    return 0


if __name__ == "__main__":
    sys.exit(main())
