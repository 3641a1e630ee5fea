#!/usr/bin/env python3
"""Build the top-level testbench once and run test cases in parallel."""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import threading
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RTL_FOLDERS = ["rtl/pkg", "rtl/lib", "rtl/ecp5", "rtl/link", "rtl/core", "rtl/trace", "rtl/control", "rtl/top"]
TB_FOLDERS = ["tb/cells", "tb/models"]
RESULT = re.compile(r"^(PASS|FAIL) (\S+) seed (\d+)")
SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$")


def source_files(folders=RTL_FOLDERS + TB_FOLDERS, extra=()):
    """List the sources of the folders, packages first, then in folder order, then extra and tb_top."""
    files = []
    for folder in folders:
        path = os.path.join(ROOT, folder)
        if os.path.isdir(path):
            files += sorted(os.path.join(path, name) for name in os.listdir(path) if name.endswith(".sv"))
    packages = []
    for name in files:
        with open(name, encoding="utf-8") as source:
            if re.search(r"^\s*package\s+\w+\s*;", source.read(), re.MULTILINE):
                packages.append(name)
    return packages + [name for name in files if name not in packages] + list(extra) + [os.path.join(ROOT, "tb", "tb_top.sv")]


def build(build_dir, jobs, extra_flags=(), sources=None):
    """Verilate tb_top into build_dir/obj and give the binary path, None if the build failed."""
    object_dir = os.path.join(build_dir, "obj")
    os.makedirs(object_dir, exist_ok=True)
    sources = source_files() if sources is None else list(sources)
    command = ["verilator", "--binary", "--timing", "--assert", "--no-skip-identical", "--top-module", "tb_top",
               "--timescale", "1ps/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-ZERODLY",
               "-j", str(jobs), "-Mdir", object_dir, "-o", "Vtb_top", "-I" + os.path.join(ROOT, "tb"),
               "-I" + os.path.join(ROOT, "tb", "models")] + list(extra_flags) + sources
    log_path = os.path.join(build_dir, "build.log")
    print(f"building the testbench into {object_dir} ({len(sources)} sources)", flush=True)
    started = time.time()
    with open(log_path, "w", encoding="utf-8") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                env=dict(os.environ, TMPDIR="/tmp"))
    binary = os.path.join(object_dir, "Vtb_top")
    if result.returncode != 0 or not os.path.exists(binary):
        with open(log_path, encoding="utf-8", errors="replace") as log:
            errors = [line.rstrip() for line in log if "%Error" in line or "error:" in line]
        for line in errors[:20]:
            print(line)
        print(f"build failed after {time.time() - started:.0f} s, see {log_path}")
        return None
    print(f"built in {time.time() - started:.0f} s", flush=True)
    return binary


def read_list(path):
    """Give (case path, seed or None) for every entry of a list file."""
    entries = []
    with open(path, encoding="utf-8") as listing:
        for number, line in enumerate(listing, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            case = case_path(words[0])
            seeds = words[1:] or [None]
            for seed in seeds:
                if seed is not None and not seed.isdigit():
                    raise SystemExit(f"{path} line {number}: seed '{seed}' is not a number")
                entries.append((case, seed))
    return entries


def case_path(name):
    """Accept a case name or a path."""
    if name.endswith(".case"):
        return name if os.path.isabs(name) else os.path.join(ROOT, name)
    return os.path.join(ROOT, "tests", "cases", name + ".case")


def run_case(binary, case, seed, log_dir, timeout, stop=None):
    """Run one case and give (ok, name, seed, summary line, seconds, log path).

    A set stop event ends the case, which then counts as failed."""
    name = os.path.basename(case)[:-len(".case")]
    log_path = os.path.join(log_dir, f"{name}{'' if seed is None else '_' + seed}.log")
    command = [binary, f"+case={case}"] + ([] if seed is None else [f"+seed={seed}"])
    started = time.time()
    if not os.path.exists(case):
        return False, name, seed, "case file missing", 0.0, log_path
    if stop is not None and stop.is_set():
        return False, name, seed, "not started, an earlier case failed", 0.0, log_path
    stopped = False
    with open(log_path, "w", encoding="utf-8") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        process = subprocess.Popen(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
        code = None
        while code is None and time.time() - started < timeout:
            try:
                code = process.wait(timeout=1)
            except subprocess.TimeoutExpired:
                if stop is not None and stop.is_set():
                    stopped = True
                    break
        if code is None:
            process.kill()
            process.wait()
    seconds = time.time() - started
    if stopped:
        return False, name, seed, "stopped, an earlier case failed", seconds, log_path
    with open(log_path, encoding="utf-8", errors="replace") as log:
        lines = [line.rstrip("\n") for line in log]
    verdicts = [line for line in lines if RESULT.match(line)]
    summaries = [line for line in lines if SUMMARY.match(line)]
    if code is None:
        return False, name, seed, f"wall-clock limit of {timeout} s reached", seconds, log_path
    if not verdicts:
        tail = lines[-1] if lines else "no output"
        return False, name, seed, f"no PASS or FAIL line, exit code {code}: {tail}", seconds, log_path
    verdict = verdicts[-1]
    ok = verdict.startswith("PASS") and code == 0 and bool(summaries) and SUMMARY.match(summaries[-1]).group(2) == "0"
    if verdict.startswith("PASS") and not ok:
        summary = summaries[-1] if summaries else "no summary line"
        verdict = f"FAIL {name} seed {RESULT.match(verdict).group(3)}: PASS line, but exit code {code} and {summary}"
    return ok, name, seed, verdict, seconds, log_path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*", help="case names or .case paths")
    parser.add_argument("--list", action="append", default=[], help="list file of cases and seeds")
    parser.add_argument("--seed", help="seed for every case, instead of the case file's")
    parser.add_argument("--jobs", type=int, default=6, help="cases run at once (at most 6)")
    parser.add_argument("--build-jobs", type=int, default=2, help="compiler jobs for the build")
    parser.add_argument("--build-dir", default=os.path.join(ROOT, "build", "tb"))
    parser.add_argument("--no-build", action="store_true", help="reuse the existing binary")
    parser.add_argument("--build-only", action="store_true", help="build the testbench and stop")
    parser.add_argument("--timeout", type=int, default=1800, help="wall-clock limit per case in seconds")
    parser.add_argument("--stop-on-fail", action="store_true",
                        help="once a case fails, start no more cases and end the running ones (each counts as failed)")
    arguments = parser.parse_args()

    if arguments.build_only:
        return 0 if build(arguments.build_dir, arguments.build_jobs) else 1

    entries = []
    for listing in arguments.list:
        entries += read_list(listing)
    entries += [(case_path(name), None) for name in arguments.cases]
    if arguments.seed is not None:
        entries = [(case, arguments.seed) for case, _ in entries]
    if not entries:
        print("no cases given")
        print("0 passed, 1 failed")
        return 1

    if arguments.no_build:
        binary = os.path.join(arguments.build_dir, "obj", "Vtb_top")
        if not os.path.exists(binary):
            print(f"{binary} does not exist")
            binary = None
    else:
        binary = build(arguments.build_dir, arguments.build_jobs)
    if binary is None:
        for case, seed in entries:
            print(f"FAIL {os.path.basename(case)[:-5]}: not run, the testbench did not build")
        print(f"0 passed, {len(entries)} failed")
        return 1

    log_dir = os.path.join(arguments.build_dir, "logs")
    os.makedirs(log_dir, exist_ok=True)
    jobs = max(1, min(arguments.jobs, 6))
    print(f"running {len(entries)} cases, {jobs} at a time, logs in {log_dir}", flush=True)
    passed = 0
    failed = 0
    started = time.time()
    stop = threading.Event() if arguments.stop_on_fail else None
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = [pool.submit(run_case, binary, case, seed, log_dir, arguments.timeout, stop) for case, seed in entries]
        for done, future in enumerate(concurrent.futures.as_completed(futures), 1):
            ok, name, seed, verdict, seconds, log_path = future.result()
            if ok:
                passed += 1
            else:
                failed += 1
            print(f"[{done}/{len(entries)}] {verdict if verdict.startswith(('PASS', 'FAIL')) else 'FAIL ' + name + ': ' + verdict}"
                  f" ({seconds:.1f} s)", flush=True)
            if not ok:
                print(f"    log: {log_path}", flush=True)
                if stop is not None and not stop.is_set():
                    stop.set()
                    print("stopping: a case failed and --stop-on-fail is set", flush=True)
    print(f"simulation wall time {time.time() - started:.0f} s")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
