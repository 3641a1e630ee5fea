#!/usr/bin/env python3
# Planted fault in a copy of the tree

import argparse
import glob
import os
import re
import shutil
import signal
import subprocess
import sys
import threading
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SUMMARY = re.compile(r"^[0-9]+ passed, [0-9]+ failed$")
PASSED = re.compile(r"^[1-9][0-9]* passed, 0 failed$")
FAILURE = r"^(\[[0-9]+ ns\] )?FAIL\b"
ASSERTION = re.compile(r"%(Error|Fatal): .*Assertion failed")


class NotPlanted(Exception):
    pass


def copy_tree(work, folders, files=()):
    """Make work a fresh copy of the given folders and files of the repository."""
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    for folder in folders:
        if os.path.isdir(os.path.join(ROOT, folder)):
            shutil.copytree(os.path.join(ROOT, folder), os.path.join(work, folder), symlinks=True)
    for name in files:
        shutil.copy(os.path.join(ROOT, name), os.path.join(work, name))
    os.makedirs(os.path.join(work, "build"))


def sed_edit(expression):
    """Give an edit that runs one sed expression on a file of the copy."""
    def edit(work, path):
        target = os.path.join(work, path)
        result = subprocess.run(["sed", "-e", expression, target], capture_output=True, text=True)
        if result.returncode != 0:
            raise NotPlanted(f"sed failed: {result.stderr.strip()}")
        with open(target, encoding="utf-8") as source:
            unchanged = source.read() == result.stdout
        if unchanged:
            raise NotPlanted("the edit did not apply")
        with open(target, "w", encoding="utf-8") as output:
            output.write(result.stdout)
        return f"{expression} in {path}"
    return edit


def replace_edit(pairs):
    """Give an edit that replaces each original text, found exactly once, by its replacement."""
    def edit(work, path):
        target = os.path.join(work, path)
        with open(target, encoding="utf-8") as source:
            text = source.read()
        for original, replacement in pairs:
            if text.count(original) != 1:
                raise NotPlanted(f"text to replace found {text.count(original)} times, not once")
            text = text.replace(original, replacement)
        with open(target, "w", encoding="utf-8") as output:
            output.write(text)
        return f"{len(pairs)} text{'s' if len(pairs) > 1 else ''} replaced in {path}"
    return edit


def run_step(work, command, log_name, timeout, stop=None):
    """Run a shell command in the copy and give its exit code, None on a time-out or a stop, and its log."""
    log_path = os.path.join(work, log_name)
    with open(log_path, "w", encoding="utf-8") as log:
        process = subprocess.Popen(command, shell=True, cwd=work, stdout=log, stderr=subprocess.STDOUT,
                                   env=dict(os.environ, TMPDIR="/tmp"), start_new_session=True)
        started = time.time()
        code = None
        while code is None and (timeout is None or time.time() - started < timeout):
            if stop is not None and stop.is_set():
                break
            try:
                code = process.wait(timeout=1)
            except subprocess.TimeoutExpired:
                pass
        if code is None:
            # Stop the whole process group, because a make or a shell leaves its children running.
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
    with open(log_path, encoding="utf-8", errors="replace") as log:
        return code, [line.rstrip("\n") for line in log]


def judge(verdict, pattern, code, lines):
    """Give (caught, note) for one run.

    A run is caught only by a line that the check itself prints on a failure,
    so a crash, a missing binary or a run that ended early never counts."""
    tally = [line for line in lines if SUMMARY.match(line)]
    last = tally[-1] if tally else ""
    if code is None:
        return False, "timed out"

    # failures: a failure line of the check, by default a testbench FAIL line, or an assertion error
    if verdict == "failures":
        failure = re.compile(pattern or FAILURE)
        matches = [line for line in lines if failure.search(line) or ASSERTION.search(line)]
        if matches:
            return True, matches[0].strip()[:160]
        return False, f"no failure line, exit {code}, {last or (lines[-1][:120] if lines else 'no output')}"

    # match: caught when a line of the log matches the pattern, failed-match also needs a failing exit
    matches = [line for line in lines if re.search(pattern, line)]
    if verdict == "failed-match" and code == 0:
        return False, "exit 0"
    if matches:
        return True, matches[0].strip()[:160]
    return False, last or (lines[-1][:160] if lines else "no output")


def read_logs(work, patterns):
    """Give the lines of the copy's files that match the glob patterns."""
    lines = []
    for pattern in patterns:
        for path in sorted(glob.glob(os.path.join(work, pattern), recursive=True)):
            with open(path, encoding="utf-8", errors="replace") as log:
                lines += [line.rstrip("\n") for line in log]
    return lines


def plant(name, work, path, edit, run, verdict="failures", pattern=None, build=None, timeout=None,
          folders=("rtl", "tb"), files=(), prefix="planted fault", logs=(), stop=None, ready=None,
          build_ready=None):
    """Copy the tree, apply one fault, build and run in the copy, report and give True when caught.

    The time limit applies to the run alone, and the verdict is one of failures, match or failed-match.
    The lines of the copy's files named by the logs patterns are judged with those of the run. When
    ready is given, the run starts only after the build and once ready() has given True, and when
    build_ready is given, the build starts once build_ready() has given True; a False answer of
    either ends the fault as not caught."""
    copy_tree(work, folders, files)
    try:
        description = edit(work, path)
    except NotPlanted as error:
        print(f"{prefix} {name}: {error}, FAIL", flush=True)
        return False
    print(f"{prefix} {name}: {description}", flush=True)

    if build_ready is not None and not build_ready():
        print(f"{prefix} {name}: not built, its check did not pass on the unplanted tree, FAIL", flush=True)
        return False
    if build is not None:
        code, lines = run_step(work, build, "build.log", None)
        if code != 0:
            print(f"{prefix} {name}: does not build, FAIL", flush=True)
            for line in [line for line in lines if "rror" in line][:5]:
                print(f"    {line[:160]}")
            return False

    if ready is not None and not ready():
        print(f"{prefix} {name}: not run, its check did not pass on the unplanted tree, FAIL", flush=True)
        return False
    code, lines = run_step(work, run, "run.log", timeout, stop)
    if stop is not None and stop.is_set():
        print(f"{prefix} {name}: stopped, FAIL", flush=True)
        return False
    caught, note = judge(verdict, pattern, code, lines + read_logs(work, logs))
    if caught:
        print(f"{prefix} {name}: caught ({note})", flush=True)
    else:
        print(f"{prefix} {name}: not caught ({note}), FAIL", flush=True)
    return caught


def judge_unplanted(code, lines, patterns):
    """Give None when an unplanted run passed, else the reason why not.

    It passes only on a clean exit whose tallies all read 0 failed, the last
    with at least one pass, with no failure line and no line that a fault of
    the check would be caught by."""
    if code is None:
        return "timed out or stopped"
    failure = re.compile(FAILURE)
    for line in lines:
        if failure.search(line) or ASSERTION.search(line):
            return f"failure line: {line.strip()[:160]}"
    for line in lines:
        for pattern in patterns:
            if re.search(pattern, line):
                return f"a fault's expected line: {line.strip()[:160]}"
    tally = [line for line in lines if SUMMARY.match(line)]
    if code != 0:
        return f"exit {code}, {tally[-1] if tally else (lines[-1][:120] if lines else 'no output')}"
    if not tally or not PASSED.match(tally[-1]) or any(not line.endswith(" 0 failed") for line in tally):
        return f"no passing tally, {tally[-1] if tally else 'none'}"
    return None


def baseline(checks, work, folders=("rtl", "tb"), files=(), jobs=1, timeout=None, prefix="baseline"):
    """Run each check once on an unplanted copy of the tree and give the names of those that failed there.

    A check is (name, build, run, patterns, logs). Checks with one build
    share one copy and its build, a check without a build gets a copy of its
    own, and the runs of one copy may overlap. The patterns are the expected
    lines of the check's faults, and the logs are globs of the copy's files
    judged with the run's output. The first failure stops the other runs."""
    merged = {}
    for name, build, run, patterns, logs in checks:
        if name in merged:
            if (merged[name]["build"], merged[name]["run"]) != (build, run):
                raise SystemExit(f"{prefix} {name}: run two ways by its faults, '{merged[name]['run']}' and '{run}'")
            merged[name]["patterns"] |= set(patterns)
            merged[name]["logs"] |= set(logs)
        else:
            merged[name] = {"build": build, "run": run, "patterns": set(patterns), "logs": set(logs)}
    groups = {}
    for name, check in merged.items():
        groups.setdefault(check["build"] or ("own", name), []).append(name)
    print(f"{prefix}: {len(merged)} check{'s' if len(merged) > 1 else ''} on the unplanted tree: {' '.join(merged)}", flush=True)

    slots = threading.BoundedSemaphore(max(1, jobs))
    stop = threading.Event()
    failing = []
    lock = threading.Lock()

    def fail(names, reason, log_path, shown=()):
        with lock:
            if stop.is_set():
                return
            failing.extend(names)
            stop.set()
        for name in names:
            print(f"{prefix} {name}: FAIL on the unplanted tree ({reason}), log {log_path}", flush=True)
        for line in shown:
            print(f"    {line[:160]}", flush=True)

    def run_check(copy, name):
        check = merged[name]
        log_name = "baseline_" + re.sub(r"[^\w.+=-]+", "_", name) + ".log"
        with slots:
            if stop.is_set():
                return
            started = time.time()
            code, lines = run_step(copy, check["run"], log_name, timeout, stop)
        if stop.is_set() and name not in failing:
            print(f"{prefix} {name}: stopped", flush=True)
            return
        reason = judge_unplanted(code, lines + read_logs(copy, sorted(check["logs"])), sorted(check["patterns"]))
        if reason is None:
            tally = [line for line in lines if SUMMARY.match(line)]
            print(f"{prefix} {name}: passed ({time.time() - started:.0f} s, {tally[-1]})", flush=True)
        else:
            fail([name], reason, os.path.join(copy, log_name))

    def run_group(key, names):
        copy = os.path.join(work, re.sub(r"[^\w.+=-]+", "_", names[0]))
        copy_tree(copy, folders, files)
        build = merged[names[0]]["build"]
        if build:
            with slots:
                if stop.is_set():
                    return
                started = time.time()
                code, lines = run_step(copy, build, "build.log", None, stop)
            if code != 0:
                if not stop.is_set():
                    fail(names, "does not build", os.path.join(copy, "build.log"),
                         [line for line in lines if "rror" in line][:5])
                return
            print(f"{prefix}: built for {' '.join(names)} in {time.time() - started:.0f} s", flush=True)
        threads = [threading.Thread(target=run_check, args=(copy, name)) for name in names]
        for thread in threads:
            thread.start()
        for thread in threads:
            thread.join()

    threads = [threading.Thread(target=run_group, args=item) for item in groups.items()]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()
    if failing:
        print(f"{prefix}: FAIL, {' and '.join(failing)} fails on the unplanted tree, so no fault of it can be "
              f"judged, and no fault was planted", flush=True)
    return failing


def main():
    parser = argparse.ArgumentParser(description="Plant one fault in a copy of the tree and run a check on it.")
    parser.add_argument("name")
    parser.add_argument("--work", required=True, help="folder of the copy, emptied first")
    parser.add_argument("--file", required=True, help="file to edit, relative to the repository")
    parser.add_argument("--sed", help="sed expression that plants the fault")
    parser.add_argument("texts", nargs="*", metavar="ORIGINAL REPLACEMENT",
                        help="pairs of a text found exactly once and its replacement, instead of --sed")
    parser.add_argument("--copy", nargs="+", default=["rtl", "tb"], help="folders copied")
    parser.add_argument("--build", help="build command, run in the copy; a failure is a miss")
    parser.add_argument("--run", required=True, help="check command, run in the copy")
    parser.add_argument("--timeout", type=int, help="seconds allowed for the run")
    parser.add_argument("--expect", help="regular expression of a log line that shows the fault was caught")
    parser.add_argument("--failures", metavar="PATTERN", nargs="?", const="",
                        help="caught on a failure line (a testbench FAIL line unless PATTERN is given) or an "
                             "assertion error, the default")
    parser.add_argument("--prefix", default="planted fault", help="start of every progress line")
    arguments = parser.parse_args()

    if (arguments.sed is None) == (not arguments.texts) or len(arguments.texts) % 2:
        parser.error("give either --sed or pairs of original text and replacement")
    if arguments.expect is not None and arguments.failures is not None:
        parser.error("give at most one of --expect and --failures")
    if arguments.sed is not None:
        edit = sed_edit(arguments.sed)
    else:
        edit = replace_edit(list(zip(arguments.texts[0::2], arguments.texts[1::2])))
    verdict = "match" if arguments.expect is not None else "failures"
    pattern = arguments.expect if arguments.expect is not None else arguments.failures or None
    caught = plant(arguments.name, os.path.abspath(arguments.work), arguments.file, edit, arguments.run,
                   verdict, pattern, arguments.build, arguments.timeout, arguments.copy,
                   prefix=arguments.prefix)
    return 0 if caught else 1


if __name__ == "__main__":
    sys.exit(main())
