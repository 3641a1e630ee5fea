#!/usr/bin/env python3
# Case results of two runs of the CI list

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "tb"))
import run_tests  # noqa: E402

# Lines that name the tree, or time the simulator's own run, differ between builds of the same testbench.
VARIABLE = re.compile(r"^(\S*Vtb_top \+case=|- \S*tb_top\.sv:\d+: Verilog \$finish|- Verilator: (\$finish at|cpu))")
CPU = re.compile(r"^- Verilator: cpu ([\d.]+) s")


def read_log(path):
    """Give the verdict line, the check count line, the CPU seconds and the other lines of a case's log."""
    verdict = summary = None
    seconds = 0.0
    lines = []
    with open(path, encoding="utf-8", errors="replace") as log:
        for line in log:
            line = line.rstrip("\n")
            if run_tests.RESULT.match(line):
                verdict = line
            if run_tests.SUMMARY.match(line):
                summary = line
            found = CPU.match(line)
            if found:
                seconds = float(found.group(1))
            if not VARIABLE.match(line):
                lines.append(line)
    return verdict, summary, seconds, lines


def main():
    parser = argparse.ArgumentParser(description="Compare the verdict, check count and text of every case's log")
    parser.add_argument("before", help="log folder of the first run")
    parser.add_argument("after", help="log folder of the second run")
    parser.add_argument("--list", default=os.path.join(ROOT, "tests", "ci.list"))
    arguments = parser.parse_args()

    differ = 0
    totals = [0.0, 0.0]
    entries = run_tests.read_list(arguments.list)
    for case, seed in entries:
        name = run_tests.log_name(case, seed)
        runs = []
        for folder in (arguments.before, arguments.after):
            path = os.path.join(folder, name + ".log")
            runs.append(read_log(path) if os.path.exists(path) else (None, None, 0.0, None))
        (verdict, summary, before_cpu, before_lines), (verdict_after, summary_after, after_cpu, after_lines) = runs
        totals[0] += before_cpu
        totals[1] += after_cpu
        same_result = verdict is not None and verdict == verdict_after and summary == summary_after
        same_text = before_lines == after_lines
        if not same_result:
            differ += 1
        print(f"{name}: {verdict or 'no verdict'}, {summary or 'no count'} | {verdict_after or 'no verdict'}, "
              f"{summary_after or 'no count'}: {'same' if same_result else 'DIFFERENT'} result, "
              f"{'same' if same_text else 'different'} log text, cpu {before_cpu:.1f} and {after_cpu:.1f} s", flush=True)
    print(f"cpu {totals[0]:.0f} s and {totals[1]:.0f} s over {len(entries)} cases")
    print(f"{len(entries) - differ} passed, {differ} failed")
    return 1 if differ else 0


if __name__ == "__main__":
    sys.exit(main())
