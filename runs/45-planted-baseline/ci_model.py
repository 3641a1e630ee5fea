#!/usr/bin/env python3
# CI time model, before and after the planted-bug baseline

import argparse
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "tb"))
import run_tests  # noqa: E402

CORES = 15
SLOTS = 4
UNKNOWN_CASE = 60.0

# Stage CPU seconds and threads, from the stage times of runs/13-ci-time
UNIT = {
    "unit-host-link": (141 + 714 * 25 / 19, 1.8),
    "unit-models": (269, 1.5),
    "unit-context": (237, 1.8),
    "unit-backend": (200, 1.8),
    "unit-tagloop": (133, 1.7),
    "unit-control": (66, 2.5),
    "unit-trace": (45, 2.6),
    "unit-control-rate": (15, 1.0),
    "unit-control-trace-init": (15, 1.0),
    "unit-control-diag": (20, 1.5),
}
OTHER = {"synth": (384, 1.0), "pack": (23, 1.0), "cdc": (144, 1.1), "lint": (8, 1.0), "pins-check": (1, 1.0),
         "budget-check": (2, 1.0), "doc-check": (5, 1.0), "margin-check-plant": (2, 1.0),
         "module-luts-plant": (2, 1.0)}
TB_BUILD = 170.0

# test-ci rows: the case that catches each and the seconds into it, from
# runs/13-ci-time, runs/39-diagnostics-planted-bugs and, for P02, this run
TEST_CI_ROWS = {"P02": ("bit_bucket_bad", 26.4), "P03": ("r3_prp1_offset", None), "P05": ("smoke_a", 68.7),
                "P10": ("credit_lock_runs", 11.2), "P11": ("smoke_a", 5.8), "P19": ("diag_stuck_lane", None)}
UNIT_ROWS = {"P04": "pins-check", "P06": "unit-trace", "P07": "unit-trace", "P08": "unit-trace",
             "P12": "unit-backend", "P13": "unit-control", "P14": "unit-control", "P22": "unit-control",
             "P15": "unit-context", "P16": "unit-tagloop", "P17": "unit-tagloop", "P21": "unit-control-diag"}


class Task:
    """One piece of work: CPU seconds spread over at most the given threads."""

    def __init__(self, work, threads):
        self.left = work
        self.threads = threads


class Pool:
    """Tasks run by a pool of workers in order, until the stop task ends."""

    def __init__(self, tasks, workers, stop_task=None):
        self.waiting = list(tasks)
        self.running = []
        self.workers = workers
        self.stop_task = stop_task
        self.stopped = False

    def fill(self):
        while not self.stopped and self.waiting and len(self.running) < self.workers:
            self.running.append(self.waiting.pop(0))

    def finished(self):
        return self.stopped or (not self.waiting and not self.running)


def case_list(stop_on_fail):
    times = run_tests.read_times(run_tests.TIMES)
    entries = run_tests.schedule(run_tests.read_list(os.path.join(ROOT, "tests", "ci.list")), times, stop_on_fail)
    return [(run_tests.log_name(*entry), times.get(run_tests.log_name(*entry), UNKNOWN_CASE)) for entry in entries]


def check_job(name, jobs, stop_on_fail=False, catch=None):
    """Give the phases of one check: lists of (pool or task)."""
    if name == "test-ci":
        cases = case_list(stop_on_fail)
        if catch is not None:
            case, seconds = catch
            index = [entry[0] for entry in cases].index(case)
            cases = cases[:index + 1]
            if seconds is not None:
                cases[-1] = (case, seconds)
            tasks = [Task(seconds, 1) for _, seconds in cases]
            return [Task(TB_BUILD, 2)], Pool(tasks, jobs, tasks[-1])
        return [Task(TB_BUILD, 4 if jobs == 8 else 2)], Pool([Task(seconds, 1) for _, seconds in cases], jobs)
    work, threads = UNIT.get(name) or OTHER[name]
    return [Task(work, threads)], None


class Job:
    """A sequence of phases that starts when its gate opens."""

    def __init__(self, name, phases, gate=None):
        self.name = name
        self.phases = list(phases)
        self.gate = gate
        self.end = None

    def active(self):
        if not self.phases:
            return []
        phase = self.phases[0]
        if isinstance(phase, Pool):
            phase.fill()
            return phase.running
        return [phase]

    def step(self, now):
        if not self.phases:
            return
        phase = self.phases[0]
        if isinstance(phase, Pool):
            for task in list(phase.running):
                if task.left <= 1e-9:
                    phase.running.remove(task)
                    if task is phase.stop_task:
                        phase.stopped = True
            if phase.finished():
                self.phases.pop(0)
        elif phase.left <= 1e-9:
            self.phases.pop(0)
        if not self.phases:
            self.end = now


def flatten(parts):
    first, pool = parts
    return first + ([pool] if pool else [])


def model(after, case_jobs=6, rows_wait=True):
    jobs = {}
    # make's recipes in the order of the ci target, four at a time
    recipes = ["planted", "test-ci", "synth"] + list(UNIT) + ["cdc", "lint", "pins-check", "budget-check",
                                                                     "doc-check", "margin-check-plant",
                                                                     "module-luts-plant"]
    baselines = {}
    rows = []
    if after:
        for name in sorted(set(UNIT_ROWS.values()) | {"test-ci"}):
            baselines[name] = Job("baseline " + name, flatten(check_job(name, case_jobs)))
    for row, (case, seconds) in TEST_CI_ROWS.items():
        rows.append(Job(row, flatten(check_job("test-ci", case_jobs, True, (case, seconds))),
                        baselines.get("test-ci") if rows_wait else None))
    for row, name in UNIT_ROWS.items():
        rows.append(Job(row, flatten(check_job(name, case_jobs)), baselines.get(name) if rows_wait else None))
    for name in recipes:
        if name == "planted":
            continue
        if after and name in baselines:
            # the stamped target waits on the lock and takes the baseline's stamp
            jobs[name] = Job(name, [], baselines[name])
        elif name == "synth":
            jobs[name] = Job(name, [Task(*OTHER["synth"]), Task(*OTHER["pack"])])
        else:
            jobs[name] = Job(name, flatten(check_job(name, 8)))
    planted = Job("planted", [])
    now = 0
    started = []
    order = list(recipes)
    while True:
        # make starts recipes in order while slots are free; pack waits for synth
        running = [name for name in started if (jobs.get(name) or planted).end is None]
        while order and len(running) < SLOTS:
            name = order.pop(0)
            started.append(name)
            running.append(name)
        active_jobs = []
        if "planted" in started:
            active_jobs += list(baselines.values()) + [row for row in rows if row.gate is None or
                                                       row.gate.end is not None]
        for name in started:
            if name != "planted":
                job = jobs[name]
                if job.gate is not None and job.gate.end is None:
                    continue
                active_jobs.append(job)
        tasks = [task for job in active_jobs for task in job.active()]
        threads = sum(task.threads for task in tasks)
        share = min(1.0, CORES / threads) if threads else 1.0
        for task in tasks:
            task.left -= task.threads * share
        now += 1
        for job in active_jobs:
            job.step(now)
            if job.end is None and not job.phases:
                job.end = now
        if "planted" in started and planted.end is None and all(row.end is not None for row in rows) and \
                all(job.end is not None for job in baselines.values()):
            planted.end = now
        if not order and all((jobs.get(name) or planted).end is not None for name in started):
            break
    ends = {name: (jobs.get(name) or planted).end for name in started}
    ends.update({"baseline " + name: job.end for name, job in baselines.items()})
    ends.update({row.name: row.end for row in rows})
    return now, ends


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--measured", type=float, default=1049.0, help="measured CI seconds of the old order")
    arguments = parser.parse_args()
    before, before_ends = model(False)
    after, after_ends = model(True)
    beside, _ = model(True, rows_wait=False)
    scale = arguments.measured / before
    print(f"model: before {before} s, after {after} s, scale {scale:.3f} to the measured {arguments.measured:.0f} s")
    for name in ["planted", "test-ci", "synth", "unit-host-link", "baseline test-ci", "P02", "P10", "P19"]:
        print(f"  {name:<18} before {before_ends.get(name, '-')!s:>6}  after {after_ends.get(name, '-')!s:>6}")
    print(f"whole CI: before {before * scale / 60:.1f} min, after {after * scale / 60:.1f} min, "
          f"rows beside the baseline {beside * scale / 60:.1f} min")
    return 0


if __name__ == "__main__":
    sys.exit(main())
