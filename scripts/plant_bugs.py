#!/usr/bin/env python3
# Planted-bug draw and check

import argparse
import concurrent.futures
import difflib
import os
import random
import re
import subprocess
import sys
import threading
import time

import check_stamp
import plant

TABLE = "tests/planted_bugs.tsv"
COLUMNS = ["id", "file", "occurrence", "operator", "check", "line"]
COPY_DIRS = check_stamp.FOLDERS
COPY_FILES = check_stamp.FILES

# Operators, tried in this order on a drawn line
OPERATORS = [
    ("swap-equality", re.compile(r"==(?!=)"), lambda s: re.sub(r"==(?!=)", "!=", s, count=1)),
    ("swap-inequality", re.compile(r"!=(?!=)"), lambda s: re.sub(r"!=(?!=)", "==", s, count=1)),
    ("and-to-or", re.compile(r"&&"), lambda s: s.replace("&&", "||", 1)),
    ("or-to-and", re.compile(r"\|\|"), lambda s: s.replace("||", "&&", 1)),
    ("less-to-less-equal", re.compile(r"(?<![<=])<(?![<=])"), lambda s: re.sub(r"(?<![<=])<(?![<=])", "<=", s, count=1)),
    ("plus-to-minus", re.compile(r"(?<=[\w\)\]]) \+ (?=[\w\(])"), lambda s: re.sub(r"(?<=[\w\)\]]) \+ (?=[\w\(])", " - ", s, count=1)),
    ("constant-plus-one", re.compile(r"'d(\d+)"), lambda s: re.sub(r"'d(\d+)", lambda m: "'d%d" % (int(m.group(1)) + 1), s, count=1)),
    ("assign-zero", re.compile(r"^\s*[\w\[\]\.:]+\s*<=\s*(?!\s)(?!'0;|\d*'[bdh]0+;|0;)[^;]+;\s*$"), lambda s: re.sub(r"<=\s*[^;]+;", "<= '0;", s, count=1)),
    ("lpf-io-type", re.compile(r"IO_TYPE=LVDS"), lambda s: s.replace("IO_TYPE=LVDS", "IO_TYPE=LVCMOS25", 1)),
    ("lpf-frequency", re.compile(r"FREQUENCY (PORT|NET) .* (\d+(\.\d+)?) MHz"), lambda s: re.sub(r"(\d+(\.\d+)?) MHz", lambda m: "%g MHz" % (float(m.group(1)) / 2), s, count=1)),
]


# The line by which each check shows a failure, and the copy's logs that are
# read with its output. An assertion error in any of them counts as well. A
# line of make or of the case runner alone, such as a build that failed, a
# crash or a time-out, never counts as a catch.
CHECK_FAILURES = {
    "test-ci": (r"^FAIL \S+ seed \d+", ["build/tb/logs/*.log"]),
    "pins-check": (r"^pinplan: (rule broken|FAIL .* differs from the plan)", []),
}
UNIT_FAILURES = (r"^(\[\d+ ns\] )?FAIL\b", ["build/**/*.log"])


def failure_lines(check_name):
    """Give the failure line pattern and log patterns of a check, None for an unknown check."""
    if check_name in CHECK_FAILURES:
        return CHECK_FAILURES[check_name]
    if check_name.startswith("unit-"):
        return UNIT_FAILURES
    return None


EQUIVALENT = re.compile(r"^# (P\d+) equivalent: (.+)$")
MISSED = re.compile(r"^# (P\d+) missed: (.+)$")


def read_notes(pattern):
    # rows noted equivalent, or noted as a listed miss, stay in the table and
    # are reported, not run
    notes = {}
    if os.path.exists(TABLE):
        for text in open(TABLE):
            match = pattern.match(text.rstrip("\n"))
            if match:
                notes[match.group(1)] = match.group(2)
    return notes


def read_equivalent():
    return read_notes(EQUIVALENT)


def read_table():
    rows = []
    if not os.path.exists(TABLE):
        return rows
    with open(TABLE) as handle:
        for number, text in enumerate(handle, 1):
            if text.startswith("#") or not text.strip():
                continue
            fields = text.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                sys.exit("%s:%d: expected %d fields, found %d" % (TABLE, number, len(COLUMNS), len(fields)))
            rows.append(dict(zip(COLUMNS, fields)))
    return rows


def candidate(line):
    stripped = line.strip()
    if not stripped or stripped.startswith("//") or stripped.startswith("#"):
        return None
    for name, pattern, apply in OPERATORS:
        if pattern.search(line) and apply(line) != line:
            return name
    return None


def changed_lines(target, revision):
    # lines of the file added or rewritten since the revision, by their text
    diff = subprocess.run(["git", "diff", "--unified=0", revision, "--", target],
                          check=True, capture_output=True, text=True).stdout
    return {line[1:].strip() for line in diff.split("\n")
            if line.startswith("+") and not line.startswith("+++") and line[1:].strip()}


def lines_changed_by(target, revision, commits):
    # lines of the file whose last change since the revision is one of the commits
    wanted = [subprocess.run(["git", "rev-parse", "--verify", commit + "^{commit}"], check=True,
                             capture_output=True, text=True).stdout.strip() for commit in commits]
    blame = subprocess.run(["git", "blame", "-l", "-s", revision + "..HEAD", "--", target],
                           check=True, capture_output=True, text=True).stdout
    lines = set()
    for text in blame.split("\n"):
        match = re.match(r"^([0-9a-f]{40})\s+\d+\) ?(.*)$", text)
        if match and match.group(1) in wanted and match.group(2).strip():
            lines.add(match.group(2).strip())
    return lines


def draw(args):
    if args.changed_by and not args.changed_since:
        sys.exit("--changed-by needs --changed-since")
    rows = read_table()
    taken = {(row["file"], row["line"]) for row in rows}
    generator = random.Random(args.seed)
    added = 0
    for target in args.files:
        lines = open(target).read().split("\n")
        changed = changed_lines(target, args.changed_since) if args.changed_since else None
        if args.changed_by:
            changed &= lines_changed_by(target, args.changed_since, args.changed_by)
        choices = []
        for index, line in enumerate(lines):
            operator = candidate(line)
            if changed is not None and line.strip() not in changed:
                continue
            if operator and (target, line.strip()) not in taken:
                occurrence = sum(1 for earlier in lines[:index] if earlier.strip() == line.strip())
                choices.append((index, operator, occurrence))
        if not choices:
            sys.exit("no line of %s fits an operator" % target)
        index, operator, occurrence = generator.choice(choices)
        next_id = "P%02d" % (len(rows) + 1)
        row = {"id": next_id, "file": target, "occurrence": str(occurrence), "operator": operator,
               "check": args.check, "line": lines[index].strip()}
        rows.append(row)
        taken.add((target, row["line"]))
        added += 1
        print("drew %s: %s line %d, %s" % (next_id, target, index + 1, operator))
    new_file = not os.path.exists(TABLE)
    with open(TABLE, "a") as handle:
        # keep rows after any notes
        if new_file:
            handle.write("# Planted bugs. Rows are only added. Generated by scripts/plant_bugs.py draw.\n")
            handle.write("#" + "\t".join(COLUMNS) + "\n")
        for row in rows[-added:]:
            handle.write("\t".join(row[column] for column in COLUMNS) + "\n")


def locate(lines, row):
    # find the drawn line by its text, then by the closest match if it was rewritten
    matches = [index for index, line in enumerate(lines) if line.strip() == row["line"]]
    occurrence = int(row["occurrence"])
    if len(matches) > occurrence:
        return matches[occurrence], False
    scored = [(difflib.SequenceMatcher(None, line.strip(), row["line"]).ratio(), index)
              for index, line in enumerate(lines)]
    score, index = max(scored)
    if score < 0.6:
        return None, False
    return index, True


def mutate(row):
    """Give an edit of the copy that applies the row's operator to its drawn line."""
    def edit(root, path):
        lines = open(os.path.join(root, path)).read().split("\n")
        index, fuzzy = locate(lines, row)
        if index is None:
            raise plant.NotPlanted(f"line not found in {path}")
        operators = {name: (pattern, apply) for name, pattern, apply in OPERATORS}
        pattern, apply = operators[row["operator"]]
        if not pattern.search(lines[index]):
            raise plant.NotPlanted(f"operator {row['operator']} no longer fits line {index + 1}")
        before = lines[index]
        lines[index] = apply(before)
        if lines[index] == before:
            raise plant.NotPlanted(f"operator {row['operator']} changed nothing")
        open(os.path.join(root, path), "w").write("\n".join(lines))
        note = " (line moved or rewritten, closest match)" if fuzzy else ""
        return f"{path}:{index + 1} {row['operator']}{note}\n    - {before.strip()}\n    + {lines[index].strip()}"
    return edit


def check_command(check_name, case_jobs, stop_on_fail=True):
    return (f"make -s TB_STOP_ON_FAIL={int(stop_on_fail)} TB_JOBS={case_jobs} TB_BUILD_JOBS={min(2, case_jobs)} "
            f"{check_name}")


def baseline(check_name, base, timeout, case_jobs, stop):
    """Run a check once on an unplanted copy, or take its pass stamp for the same content, and give True if it passed.

    The check's lock keeps this run and a make of the same check in the tree apart, and whichever runs first
    leaves the stamp that the other takes."""
    started = time.time()
    key = check_stamp.content_key(plant.ROOT, check_name)
    with check_stamp.locked(plant.ROOT, check_name, f"baseline {check_name}", stop) as held:
        if not held:
            print(f"baseline {check_name}: stopped while waiting, FAIL", flush=True)
            return False
        state, note = check_stamp.read_stamp(plant.ROOT, check_name, key)
        if state == "pass":
            print(f"baseline {check_name}: passed on this content ({note})", flush=True)
            return True
        if state == "fail":
            print(f"baseline {check_name}: FAIL on the unplanted tree ({note})", flush=True)
            return False

        # Run the check as a row runs it, in a copy of its own.
        work = os.path.join(base, "baseline", check_name)
        plant.copy_tree(work, COPY_DIRS, COPY_FILES)
        key = check_stamp.content_key(work, check_name)
        print(f"baseline {check_name}: running on the unplanted tree in {work}", flush=True)
        # Run the longest cases first, as make test-ci does, because a passing run is the usual case.
        code, lines = plant.run_step(work, check_command(check_name, case_jobs, False), "run.log", timeout, stop)
        if stop.is_set() and code is None:
            print(f"baseline {check_name}: stopped, FAIL", flush=True)
            return False
        passed = code == 0
        check_stamp.write_stamp(plant.ROOT, check_name, key, passed,
                                f"planted-bug baseline, {os.path.relpath(work, plant.ROOT)}/run.log")
    if passed:
        print(f"baseline {check_name}: passed ({time.time() - started:.0f} s)", flush=True)
    else:
        reason = "timed out" if code is None else f"exit {code}"
        print(f"baseline {check_name}: FAIL on the unplanted tree ({reason}, {time.time() - started:.0f} s),"
              f" log {work}/run.log", flush=True)
        for line in lines[-8:]:
            print(f"    {line[:160]}")
    return passed


def check(row, base, timeout, case_jobs, stop=None):
    """Plant one row in its own copy and run its check there."""
    started = time.time()
    known = failure_lines(row["check"])
    if known is None:
        print(f"{row['id']}: no failure line is known for '{row['check']}', FAIL", flush=True)
        return False
    pattern, logs = known
    caught = plant.plant(row["id"], os.path.join(base, row["id"]), row["file"], mutate(row),
                         check_command(row["check"], case_jobs), "failures", pattern, timeout=timeout,
                         folders=COPY_DIRS, files=COPY_FILES, prefix="planted bug", logs=logs, stop=stop)
    print(f"{row['id']}: {'caught' if caught else 'MISSED'} by '{row['check']}' ({time.time() - started:.0f} s)",
          flush=True)
    return caught


def run(args):
    rows = read_table()
    if not rows:
        sys.exit("no planted bugs in %s" % TABLE)
    equivalent = read_equivalent()
    for identifier, reason in sorted(equivalent.items()):
        print("%s: not run, equivalent: %s" % (identifier, reason))
    missed_rows = read_notes(MISSED)
    for identifier, reason in sorted(missed_rows.items()):
        print("%s: not run, MISSED and listed as open: %s" % (identifier, reason))
    skipped = set(equivalent) | set(missed_rows)
    selected = [row for row in rows if (not args.only or row["id"] in args.only) and row["id"] not in skipped]
    if not args.only and len(selected) < 3:
        sys.exit("fewer than three planted bugs left to run")
    if not selected:
        sys.exit("no planted bug selected to run")
    base = os.path.abspath(args.work)
    os.makedirs(base, exist_ok=True)

    # Run each check once on the unplanted tree, and each row as soon as its
    # own check has passed there. A check that fails there stops the run.
    started = time.time()
    checks = sorted({row["check"] for row in selected})
    jobs = args.jobs or len(selected)
    stop = threading.Event()
    failing = []

    def judge_baseline(check_name):
        passed = baseline(check_name, base, args.timeout, args.case_jobs, stop)
        if not passed and not stop.is_set():
            failing.append(check_name)
            stop.set()
        return passed

    def judge_row(row):
        if not baselines[row["check"]].result() or stop.is_set():
            return None
        return check(row, base, args.timeout, args.case_jobs, stop)

    print(f"baseline: {len(checks)} checks on the unplanted tree: {' '.join(checks)}", flush=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=min(jobs, len(checks))) as baseline_pool, \
            concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as row_pool:
        baselines = {name: baseline_pool.submit(judge_baseline, name) for name in checks}
        verdicts = list(row_pool.map(judge_row, selected))
    if failing:
        print(f"planted bugs: FAIL, {' and '.join(failing)} fails on the unplanted tree, so no row of it can be "
              f"judged, and the run was stopped with {sum(1 for verdict in verdicts if verdict)} of "
              f"{len(selected)} rows caught")
        return 1
    caught = sum(1 for verdict in verdicts if verdict)
    missed = len(verdicts) - caught
    print("%d rows in %.0f s, %d at a time with %d cases each" %
          (len(selected), time.time() - started, jobs, args.case_jobs))
    print("%d passed, %d failed" % (caught, missed))
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    draw_parser = commands.add_parser("draw")
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--check", required=True)
    draw_parser.add_argument("--changed-since", metavar="REVISION",
                             help="draw only from lines added or rewritten since the revision")
    draw_parser.add_argument("--changed-by", metavar="COMMIT", action="append",
                             help="of those, only lines whose last change is this commit (repeatable)")
    draw_parser.add_argument("files", nargs="+")
    run_parser = commands.add_parser("run")
    run_parser.add_argument("--work", default="build/planted")
    run_parser.add_argument("--timeout", type=int, default=3000)
    run_parser.add_argument("--only", nargs="*")
    run_parser.add_argument("--jobs", type=int, help="checks run at once, all of them if not given")
    run_parser.add_argument("--case-jobs", type=int, default=6, help="cases or tests of one check run at once")
    args = parser.parse_args()
    if args.command == "draw":
        draw(args)
        return 0
    return run(args)


if __name__ == "__main__":
    sys.exit(main())
