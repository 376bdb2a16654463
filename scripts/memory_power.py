#!/usr/bin/env python3
"""Memory access rates and power at the workload"""

import argparse
import csv
import re
import sys
from pathlib import Path

# Power at one access a cycle, in mW, by macro
SPEC_MW = {
    "fakeram_256x64": 2.5,
    "fakeram_256x128": 2.5,
    "fakeram7_256x32": 1.2,
    "fakeregfile_64x64": 1.2,
}

# Clock and access enable pins, by macro
PORTS = {
    "fakeregfile_64x64": [("rclk", "ren_in"), ("wclk", "wen_in")],
}
SINGLE_PORT = [("clk", "ce_in")]

ACTIVITY = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')


def fail(message):
    print(f"memory_power: FAIL {message}")
    sys.exit(1)


def read_activity(path):
    activity = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            # The table ends where the script that applies it begins
            if not line.startswith("set "):
                break
            match = ACTIVITY.match(line)
            if not match:
                fail(f"{path}:{number}: unparsed line")
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    return activity


def read_power(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or "total_w" not in rows[0]:
        fail(f"{path}: no power table")
    return rows


def measure(folder, clock):
    activity_file = folder / "activity" / "activity.tcl"
    power_file = folder / "power" / "instances.tsv"
    for path in (activity_file, power_file):
        if not path.is_file():
            fail(f"missing {path}")
    print(f"memory_power: reading {folder}", flush=True)
    activity = read_activity(activity_file)
    if clock not in activity:
        fail(f"{activity_file}: no activity for the clock port {clock}")
    clock_rate = activity[clock][0]

    table = []
    for row in read_power(power_file):
        master = row["cell"]
        if master not in SPEC_MW:
            continue
        name = row["instance"]
        accesses = 0.0
        clocked = 0.0
        for clock_pin, enable_pin in PORTS.get(master, SINGLE_PORT):
            for pin in (clock_pin, enable_pin):
                if f"{name}.{pin}" not in activity:
                    fail(f"{activity_file}: no activity for {name}.{pin}")
            clocked += activity[f"{name}.{clock_pin}"][0] / clock_rate
            # An enable high through a clock edge is one access; its duty is the rate
            accesses += activity[f"{name}.{enable_pin}"][1]
        table.append({
            "instance": name,
            "macro": master,
            "clocked": clocked,
            "accesses": accesses,
            "spec_mw": SPEC_MW[master] * accesses,
            "signoff_mw": float(row["total_w"]) * 1e3,
        })
    if not table:
        fail(f"{power_file}: no memory")
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+", type=Path, help="sign-off output folders")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--rst", action="store_true", help="print a reStructuredText table")
    arguments = parser.parse_args()

    rows = []
    for folder in arguments.folders:
        rows += measure(folder, arguments.clock)

    # Print the table
    if arguments.rst:
        print(".. list-table::\n   :header-rows: 1\n")
        header = ["Memory", "Macro", "Clock edges a cycle", "Accesses a cycle", "Specification (mW)", "Sign-off (mW)"]
        print("   * - " + "\n     - ".join(header))
        for row in rows:
            cells = [f"``{row['instance']}``", f"``{row['macro']}``", f"{row['clocked']:.3f}",
                     f"{row['accesses']:.3f}", f"{row['spec_mw']:.2f}", f"{row['signoff_mw']:.2f}"]
            print("   * - " + "\n     - ".join(cells))
    else:
        for row in rows:
            print(f"{row['instance']:44s} {row['macro']:18s} clocked {row['clocked']:.3f} "
                  f"accesses {row['accesses']:.3f} spec {row['spec_mw']:5.2f} mW signoff {row['signoff_mw']:5.2f} mW")
    spec = sum(row["spec_mw"] for row in rows)
    signoff = sum(row["signoff_mw"] for row in rows)
    print(f"memory_power: {len(rows)} memories, specification {spec:.2f} mW, sign-off {signoff:.2f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
