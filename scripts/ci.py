#!/usr/bin/env python3
"""Continuous integration steps"""

import os
import pathlib
import re
import signal
import subprocess
import sys
import threading
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
LOG_DIR = ROOT / "build" / "ci"
CPUS_PER_QUEUE = 4

# Each step is a name, a command, a time limit in seconds and the steps whose results it reads
STEPS = [
    ("lock", "signoff lock", 120, []),
    ("model", "python3 model/check_model.py", 300, []),
    ("unit benches", "make unit", 900, []),
    ("sign-off function, lane", "make signoff-function-lane", 2400, []),
    ("sign-off function, top", "make signoff-function-top", 2400, []),
    ("lane through global placement", "make check-place-lane", 2400, []),
    ("lane equivalence, synthesized", "make equiv-lane", 900, ["lane through global placement"]),
    ("lane equivalence, placed", "make equiv-placed-lane", 900, ["lane through global placement"]),
    ("floorplan targets", "make check-floorplan-lane", 300, ["lane through global placement"]),
    ("early sign-off, lane", "make signoff-early-lane", 1200, ["lane through global placement"]),
    ("top synthesis", "make synth-top", 1200, []),
    ("early sign-off, top", "make signoff-early-top", 1200, ["top synthesis"]),
    ("rotator proofs", "make rotator-proofs", 2400, []),
    ("fold proofs", "make fold-proofs", 2400, []),
    ("mutant tests", "make mutant-tests", 600, []),
    ("mutant proofs", "make mutant-proofs", 1200, []),
    ("reset benches", "make reset-bench", 300, []),
]

# Queues run side by side, each on its own CPUs and its steps one after another. Steps that
# build the same files share a queue, because two make runs on one target race.
QUEUES = [
    ["lane through global placement", "lane equivalence, synthesized", "lane equivalence, placed",
     "floorplan targets", "early sign-off, lane", "rotator proofs"],
    ["sign-off function, lane", "reset benches"],
    ["sign-off function, top"],
    ["lock", "model", "unit benches", "mutant tests", "mutant proofs", "top synthesis", "early sign-off, top",
     "fold proofs"],
]

print_lock = threading.Lock()


def say(text):
    with print_lock:
        print(f"ci: {text}", flush=True)


def cpu_sets():
    # Split the CPUs this run may use into sets, one for each queue where there are enough
    cpus = sorted(os.sched_getaffinity(0))
    sets = [cpus[index:index + CPUS_PER_QUEUE] for index in range(0, len(cpus), CPUS_PER_QUEUE)]
    return [",".join(str(cpu) for cpu in cpu_set) for cpu_set in sets]


def log_path(name):
    return LOG_DIR / (re.sub(r"[^a-z0-9]+", "_", name.lower()).strip("_") + ".log")


def run_step(name, command, limit, cpus):
    log = log_path(name)
    env = dict(os.environ, PNR_CPUS=cpus, CHECKS_CPUS=cpus, EQUIVALENCE_CPUS=cpus)
    say(f"start {name} on CPUs {cpus}: {command}")
    start = time.time()
    with open(log, "w") as stream:
        process = subprocess.Popen(f"taskset -c {cpus} {command}", shell=True, cwd=ROOT, env=env,
                                   stdout=stream, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            status = process.wait(timeout=limit)
            reason = f"exit {status}"
        except subprocess.TimeoutExpired:
            # End the whole process group, since make and the tools run below the shell
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            status = None
            reason = f"time-out after {limit} s"
    elapsed = time.time() - start
    passed = status == 0
    say(f"{'PASS' if passed else 'FAIL'} {name} ({reason}, {elapsed:.0f} s, log {log.relative_to(ROOT)})")
    lines = log.read_text(errors="replace").splitlines()[-30:]
    if not passed and lines:
        with print_lock:
            print("\n".join(f"  | {line}" for line in lines), flush=True)
    return passed, reason, elapsed


def run_queue(names, steps, cpus, results):
    for name in names:
        command, limit, needs = steps[name]
        blocked = [need for need in needs if need in results and not results[need][0]]
        if blocked:
            # A step that can't run fails
            results[name] = (False, f"not run, {blocked[0]} failed", 0.0)
            say(f"FAIL {name} (not run, {blocked[0]} failed)")
            continue
        results[name] = run_step(name, command, limit, cpus)


def main():
    selected = sys.argv[1:]
    unknown = [name for name in selected if name not in [step[0] for step in STEPS]]
    if unknown:
        print("ci: no step named", ", ".join(unknown))
        return 2
    steps = {name: (command, limit, needs) for name, command, limit, needs in STEPS
             if not selected or name in selected}
    queues = [[name for name in queue if name in steps] for queue in QUEUES]
    queues = [queue for queue in queues if queue]

    # Check that each step has one queue and follows the steps it needs
    queued = [name for queue in queues for name in queue]
    missing = [name for name in steps if name not in queued]
    if missing or len(queued) != len(set(queued)):
        print("ci: every step must be in exactly one queue:", ", ".join(missing))
        return 2
    for queue in queues:
        for index, name in enumerate(queue):
            later = [need for need in steps[name][2] if need in steps and need not in queue[:index]]
            if later:
                print(f"ci: {name} must follow {later[0]} in its queue")
                return 2

    os.environ.setdefault("TMPDIR", "/tmp")
    LOG_DIR.mkdir(parents=True, exist_ok=True)
    sets = cpu_sets()
    say(f"{len(steps)} steps in {len(queues)} queues on CPU sets {' '.join(sets)}")

    # Run the queues
    start = time.time()
    results = {}
    threads = [threading.Thread(target=run_queue, args=(queue, steps, sets[index % len(sets)], results))
               for index, queue in enumerate(queues)]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()
    wall = time.time() - start

    # Summarize in the order of the steps
    print("\nci: summary")
    print(f"  {'step':<32} {'verdict':<8} {'time':>7}  detail")
    for name in steps:
        passed, reason, elapsed = results.get(name, (False, "not run", 0.0))
        print(f"  {name:<32} {'PASS' if passed else 'FAIL':<8} {elapsed:>6.0f}s  {reason}")
    failed = [name for name in steps if not results.get(name, (False,))[0]]
    print(f"ci: wall time {wall:.0f} s, logs in {LOG_DIR.relative_to(ROOT)}")
    print(f"ci: {len(steps) - len(failed)} passed, {len(failed)} failed", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
