#!/usr/bin/env python3
"""Continuous integration steps"""

import os
import subprocess
import sys
import time

# Each step is a name, a command and a time limit in seconds
STEPS = [
    ("lock", "signoff lock", 120),
    ("model", "python3 model/check_model.py", 300),
    ("unit benches", "make unit", 900),
    ("sign-off function, lane", "make signoff-function-lane", 2400),
    ("sign-off function, top", "make signoff-function-top", 2400),
    ("lane through global placement", "make check-place-lane", 2400),
    ("lane equivalence", "make equiv-lane", 1800),
    ("floorplan targets", "make check-floorplan-lane", 300),
    ("early sign-off, lane", "make signoff-early-lane", 1200),
    ("top synthesis", "make synth-top", 1200),
    ("early sign-off, top", "make signoff-early-top", 1200),
]


def run_step(name, command, limit):
    print(f"ci: {name}: {command}", flush=True)
    start = time.time()
    try:
        result = subprocess.run(command, shell=True, timeout=limit)
        passed = result.returncode == 0
        reason = f"exit {result.returncode}"
    except subprocess.TimeoutExpired:
        passed = False
        reason = f"time-out after {limit} s"
    elapsed = time.time() - start
    verdict = "PASS" if passed else "FAIL"
    print(f"ci: {verdict} {name} ({reason}, {elapsed:.0f} s)", flush=True)
    return passed


def main():
    selected = sys.argv[1:]
    steps = [step for step in STEPS if not selected or step[0] in selected]
    if not steps:
        print("ci: no step matches", selected)
        return 2
    os.environ.setdefault("TMPDIR", "/tmp")
    results = [(step[0], run_step(*step)) for step in steps]

    # Summarize
    failed = [name for name, passed in results if not passed]
    for name in failed:
        print(f"ci: failed step: {name}")
    print(f"ci: {len(results) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
