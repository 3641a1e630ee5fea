#!/usr/bin/env python3
# RTL line coverage of the top-level testbench

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "tb"))
import run_tests  # noqa: E402

TARGET = 90.0


def rtl_folders():
    """Every RTL folder, relative to the checkout."""
    root = os.path.join(ROOT, "rtl")
    return sorted(os.path.join("rtl", name) for name in os.listdir(root)
                  if os.path.isdir(os.path.join(root, name)))


def build(build_dir, jobs):
    binary = run_tests.build(build_dir, jobs, ["--coverage-line"])
    if binary is None:
        sys.exit("coverage: build failed, see " + os.path.join(build_dir, "build.log"))
    return binary


def read_list(path):
    cases = []
    for line in open(path):
        fields = line.split("#")[0].split()
        if not fields:
            continue
        name = fields[0]
        seeds = fields[1:] or [None]
        for seed in seeds:
            cases.append((name, seed))
    return cases


def run_case(binary, build_dir, name, seed, timeout):
    case_path = os.path.join(ROOT, "tests", "cases", name + ".case")
    label = name + ("_" + seed if seed else "")
    data = os.path.join(build_dir, "data", label + ".dat")
    log_path = os.path.join(build_dir, "logs", label + ".log")
    command = [binary, "+case=" + case_path, "+verilator+coverage+file+" + data]
    if seed:
        command.append("+seed=" + seed)
    started = time.time()
    with open(log_path, "w") as log:
        try:
            code = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            code = None
    passed = code == 0 and any(line.startswith("PASS ") for line in open(log_path))
    return label, passed, os.path.exists(data), time.time() - started


def annotate(build_dir, data_files):
    # The testbench names its sources relative to the tree, so the annotation runs there.
    merged = os.path.abspath(os.path.join(build_dir, "merged.dat"))
    subprocess.run(["verilator_coverage", "--write", merged] + [os.path.abspath(name) for name in data_files],
                   check=True, stdout=subprocess.DEVNULL, cwd=ROOT)
    annotated = os.path.abspath(os.path.join(build_dir, "annotated"))
    subprocess.run(["verilator_coverage", "--annotate", annotated, "--annotate-all", "--annotate-min", "1", merged],
                   check=True, stdout=subprocess.DEVNULL, cwd=ROOT)
    return annotated


def summarize(annotated):
    # annotated lines start with %NNNNNN when below the minimum count, or a
    # space and the count when covered
    pattern = re.compile(r"^([ %])(\d{6})\s")
    rows = []
    for folder, _, names in os.walk(annotated):
        for name in names:
            path = os.path.join(folder, name)
            relative = os.path.relpath(path, annotated)
            if "rtl" not in relative.split(os.sep) and not os.path.exists(os.path.join(ROOT, "rtl")):
                continue
            source = None
            for candidate in rtl_folders():
                if os.path.exists(os.path.join(ROOT, candidate, name)):
                    source = os.path.join(candidate, name)
            if source is None:
                continue
            covered = total = 0
            for line in open(path, errors="replace"):
                match = pattern.match(line)
                if match:
                    total += 1
                    if match.group(1) == " ":
                        covered += 1
            if total:
                rows.append((source, covered, total))
    return sorted(rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--list", default=os.path.join(ROOT, "tests", "ci.list"))
    parser.add_argument("--build-dir", default=os.path.join(ROOT, "build", "coverage"))
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    build_dir = os.path.abspath(arguments.build_dir)
    for folder in ("data", "logs"):
        os.makedirs(os.path.join(build_dir, folder), exist_ok=True)
        for name in os.listdir(os.path.join(build_dir, folder)):
            os.remove(os.path.join(build_dir, folder, name))
    binary = build(build_dir, 8)
    cases = read_list(arguments.list)
    print(f"coverage: running {len(cases)} cases from {arguments.list}", flush=True)
    failures = 0
    data_files = []
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        futures = [pool.submit(run_case, binary, build_dir, name, seed, arguments.timeout) for name, seed in cases]
        for future in concurrent.futures.as_completed(futures):
            label, passed, has_data, elapsed = future.result()
            print(f"coverage: {'PASS' if passed else 'FAIL'} {label} ({elapsed:.0f} s)", flush=True)
            if not passed:
                failures += 1
            if has_data:
                data_files.append(os.path.join(build_dir, "data", label + ".dat"))
            else:
                failures += 1
                print(f"coverage: {label} wrote no coverage data")
    if not data_files:
        sys.exit("coverage: no coverage data")
    rows = summarize(annotate(build_dir, data_files))
    if not rows:
        sys.exit("coverage: no RTL lines found in the annotation")
    measured = {row[0] for row in rows}
    for folder in rtl_folders():
        for name in sorted(os.listdir(os.path.join(ROOT, folder))):
            source = os.path.join(folder, name)
            if name.endswith(".sv") and source not in measured:
                print(f"coverage: {source} has no line coverage points (instances and declarations only)")
    covered = sum(row[1] for row in rows)
    total = sum(row[2] for row in rows)
    print(f"{'file':<36} {'lines':>6} {'covered':>8} {'share':>7}")
    for source, hit, count in rows:
        print(f"{source:<36} {count:>6} {hit:>8} {100.0 * hit / count:>6.1f}%")
    share = 100.0 * covered / total
    print(f"{'total':<36} {total:>6} {covered:>8} {share:>6.1f}%")
    met = share >= TARGET
    print(f"coverage: RTL line coverage {share:.1f}% against {TARGET:.0f}%: {'met' if met else 'NOT MET'}")
    print(f"{int(met and failures == 0)} passed, {int(not met) + failures} failed")
    return 0 if met and failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
