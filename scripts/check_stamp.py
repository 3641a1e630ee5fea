#!/usr/bin/env python3
# Pass stamps of the checks that planted bugs use

import argparse
import contextlib
import fcntl
import hashlib
import os
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
# Everything that a planted copy holds. pins-check reads doc/pinout.rst.
FOLDERS = ["rtl", "constraints", "tb", "tests", "flow", "scripts", "model", "doc"]
FILES = ["Makefile"]


def content_key(root, check, settings=""):
    """Give the hash of the check's name, its make settings and every file of the folders that a planted copy holds."""
    digest = hashlib.sha256(f"{check}\0{settings}\0".encode())
    paths = [name for name in FILES if os.path.isfile(os.path.join(root, name))]
    for folder in FOLDERS:
        for directory, folders, names in os.walk(os.path.join(root, folder)):
            folders[:] = sorted(name for name in folders if name != "__pycache__")
            paths += [os.path.relpath(os.path.join(directory, name), root) for name in sorted(names)]
    for path in paths:
        digest.update(path.encode() + b"\0")
        with open(os.path.join(root, path), "rb") as source:
            digest.update(hashlib.sha256(source.read()).digest())
    return digest.hexdigest()


def stamp_folder(root):
    folder = os.path.join(root, "build", "stamps")
    os.makedirs(folder, exist_ok=True)
    return folder


@contextlib.contextmanager
def locked(root, check, who, stop=None):
    """Hold the check's lock, so that no two runs of it overlap in one tree. Give False if stopped while waiting."""
    with open(os.path.join(stamp_folder(root), check + ".lock"), "w") as lock:
        waited = False
        while True:
            try:
                fcntl.flock(lock, fcntl.LOCK_EX | fcntl.LOCK_NB)
                break
            except BlockingIOError:
                if stop is not None and stop.is_set():
                    yield False
                    return
                if not waited:
                    print(f"{who}: waiting for the run of {check} that holds its lock", flush=True)
                    waited = True
                time.sleep(2)
        try:
            yield True
        finally:
            fcntl.flock(lock, fcntl.LOCK_UN)


def read_stamp(root, check, key):
    """Give ("pass" or "fail", note) when a run of the check ended on this content, else (None, "")."""
    for state in ("pass", "fail"):
        path = os.path.join(stamp_folder(root), f"{check}.{state}")
        if os.path.exists(path):
            with open(path) as stamp:
                fields = stamp.read().split("\n", 1)
            if fields[0] == key:
                return state, fields[1].strip() if len(fields) > 1 else ""
    return None, ""


def write_stamp(root, check, key, passed, note):
    folder = stamp_folder(root)
    for state in ("pass", "fail"):
        with contextlib.suppress(FileNotFoundError):
            os.remove(os.path.join(folder, f"{check}.{state}"))
    with open(os.path.join(folder, f"{check}.{'pass' if passed else 'fail'}"), "w") as stamp:
        stamp.write(f"{key}\n{note}\n")


def run(check, settings, command):
    """Run the check's command under its lock, unless it ended on this content already, and stamp the result."""
    key = content_key(ROOT, check, settings)
    with locked(ROOT, check, check):
        state, note = read_stamp(ROOT, check, key)
        if state == "pass":
            print(f"{check}: passed on this content already ({note}), not run again", flush=True)
            return 0

        # A failure on the same content stands too, so that make ci does not run a failing check twice.
        if state == "fail":
            print(f"{check}: FAIL on this content already ({note}), not run again;"
                  f" remove build/stamps/{check}.fail to run it again", flush=True)
            return 1

        # Keep the jobserver of the calling make open for the command.
        started = time.time()
        code = subprocess.call(command, cwd=ROOT, close_fds=False)
        write_stamp(ROOT, check, key, code == 0,
                    f"make {check} at {time.strftime('%H:%M:%S', time.gmtime())} UTC, {time.time() - started:.0f} s")
        return code


def main():
    parser = argparse.ArgumentParser(description="Run a check under its lock and stamp the content it passed on.",
                                     usage="%(prog)s [--settings TEXT] CHECK -- COMMAND ...")
    parser.add_argument("check")
    parser.add_argument("--settings", default="", help="make settings that can change the result, part of the key")
    split = sys.argv.index("--") if "--" in sys.argv else len(sys.argv)
    arguments = parser.parse_args(sys.argv[1:split])
    command = sys.argv[split + 1:]
    if not command:
        parser.error("no command given after --")

    # A dry run of make only prints, so it is passed on without a stamp.
    letters = os.environ.get("MAKEFLAGS", "").split(" ")[0]
    if not letters.startswith("-") and "n" in letters:
        return subprocess.call(command, cwd=ROOT, close_fds=False)
    return run(arguments.check, arguments.settings.strip(), command)


if __name__ == "__main__":
    sys.exit(main())
