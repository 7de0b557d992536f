#!/usr/bin/env python3
# Proofs of the surviving mutants

import argparse
import os
import shutil
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor, as_completed
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TESTS = ROOT / "tests" / "formal"
BUILD = ROOT / "build" / "formal"

# sby file, task, required status, patches for the copy of rtl/
RUNS = [
    ("event_record", "clocked", "PASS", ["event_record_no_reset.patch"]),
    ("event_record", "anytime", "PASS", ["event_record_no_reset.patch"]),
    ("event_record", "control_glitch", "FAIL", ["event_record_no_reset.patch"]),
    ("record_hold", "clocked", "PASS", []),
    ("record_hold", "anytime", "PASS", []),
    ("record_hold", "control_nowait", "FAIL", ["short_refit.patch", "finish_no_wait.patch"]),
    ("record_hold", "control_finish", "FAIL", ["short_refit.patch"]),
]


# keep lines from parallel runs whole
PRINT_LOCK = threading.Lock()


def say(text):
    with PRINT_LOCK:
        print(f"formal: {text}", flush=True)


def prove(sby_name, task, required, patches):
    name = f"{sby_name}_{task}"
    folder = BUILD / name
    started = time.monotonic()

    # copy and patch rtl/
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    if patches:
        shutil.copytree(ROOT / "rtl", folder / "rtl")
    for patch in patches:
        result = subprocess.run(
            ["patch", "-p1", "--fuzz=0", "--batch", "--quiet", "-d", str(folder), "-i", str(TESTS / patch)],
            capture_output=True, text=True)
        if result.returncode != 0:
            say(f"{name}: {patch} does not apply: {(result.stdout + result.stderr).strip()}")
            return name, "ERROR", time.monotonic() - started

    # run sby from the root, where the paths of its files start
    say(f"{name}: started, {required} required")
    workdir = folder / "sby"
    with open(folder / "sby.log", "w") as log:
        try:
            subprocess.run(["sby", "-f", "-d", str(workdir), str(TESTS / f"{sby_name}.sby"), task],
                           cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
        except OSError as error:
            say(f"{name}: sby did not start: {error}")
            return name, "ERROR", time.monotonic() - started

    # read the status that sby leaves in its work folder
    status_file = workdir / "status"
    words = status_file.read_text().split() if status_file.exists() else []
    status = words[0] if words else "ERROR"
    return name, status, time.monotonic() - started


def main():
    parser = argparse.ArgumentParser(description="Formal proofs that two sign-off mutants change nothing at the ports.")
    parser.add_argument("names", nargs="*", help="runs to repeat, e.g. record_hold_anytime (default all)")
    parser.add_argument("--jobs", type=int, default=len(os.sched_getaffinity(0)),
                        help="runs at once (default the CPUs this process may use)")
    args = parser.parse_args()

    runs = [run for run in RUNS if not args.names or f"{run[0]}_{run[1]}" in args.names]
    if not runs:
        say(f"FAIL, no run is named {' '.join(args.names)}")
        return 1
    required = {f"{run[0]}_{run[1]}": run[2] for run in runs}

    say(f"{len(runs)} runs, {min(args.jobs, len(runs))} at once, in {BUILD}")
    started = time.monotonic()
    wrong = []
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(prove, *run) for run in runs]
        for future in as_completed(futures):
            name, status, seconds = future.result()
            verdict = "as required" if status == required[name] else f"but {required[name]} is required"
            say(f"{name}: {status} in {seconds:.0f} s, {verdict}")
            if status != required[name]:
                wrong.append(name)

    say(f"{len(runs) - len(wrong)} of {len(runs)} as required in {time.monotonic() - started:.0f} s")
    if wrong:
        say(f"FAIL {' '.join(wrong)}, see {BUILD}/<run>/sby.log")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
