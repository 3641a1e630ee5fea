#!/usr/bin/env python3
# Unplanted run of the checks of a plant script

import argparse
import os
import sys

import plant


def read_checks(path):
    """Give the checks of a list written by a plant script, one a line.

    A line holds the check's name, build command, run command, the expected
    line of one fault (empty for a fault judged by failure lines alone) and
    globs of the copy's logs, separated by tabs."""
    checks = []
    with open(path, encoding="utf-8") as listing:
        for number, text in enumerate(listing, 1):
            if not text.strip():
                continue
            fields = text.rstrip("\n").split("\t")
            if len(fields) != 5 or not fields[0] or not fields[2]:
                sys.exit(f"{path}:{number}: expected a name, build, run, expected line and logs, "
                         f"found '{text.rstrip()}'")
            name, build, run, pattern, logs = fields
            checks.append((name, build or None, run, [pattern] if pattern else [], logs.split()))
    return checks


def main():
    parser = argparse.ArgumentParser(description="Run each check of a plant script once on an unplanted copy.")
    parser.add_argument("--checks", required=True, help="list written by the plant script")
    parser.add_argument("--work", required=True, help="folder of the unplanted copies")
    parser.add_argument("--copy", nargs="+", default=["rtl", "tb"], help="folders copied")
    parser.add_argument("--jobs", type=int, default=1, help="builds and runs at once")
    parser.add_argument("--timeout", type=int, help="seconds allowed for each run")
    parser.add_argument("--prefix", default="baseline", help="start of every progress line")
    arguments = parser.parse_args()

    checks = read_checks(arguments.checks)
    if not checks:
        print(f"{arguments.prefix}: FAIL, {arguments.checks} names no check")
        return 1
    os.chdir(plant.ROOT)
    failing = plant.baseline(checks, os.path.abspath(arguments.work), arguments.copy, jobs=arguments.jobs,
                             timeout=arguments.timeout, prefix=arguments.prefix)
    return 1 if failing else 0


if __name__ == "__main__":
    sys.exit(main())
