#!/usr/bin/env python3
"""Untouched wiring of an ECO against its base"""

import argparse
import re
import sys


def sections(path):
    # Split the DEF's components, special nets and nets into entries by name
    text = open(path).read()
    found = {}
    for name in ("COMPONENTS", "SPECIALNETS", "NETS"):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.S | re.M)
        if not match:
            sys.exit(f"eco wires: no {name} section in {path}")
        entries = {}
        for entry in re.split(r"\n(?=\s*- )", match.group(1).strip()):
            head = re.match(r"\s*- (\S+)", entry)
            if not head:
                sys.exit(f"eco wires: unread entry in {name} of {path}: {entry[:80]}")
            entries[head.group(1)] = entry.strip()
        found[name] = entries
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="the base's routed DEF")
    parser.add_argument("--eco", required=True, help="the ECO's routed DEF")
    parser.add_argument("--touched", required=True, help="nets that the ECO touched, one a line")
    args = parser.parse_args()

    touched = {line.strip() for line in open(args.touched) if line.strip()}
    base = sections(args.base)
    eco = sections(args.eco)
    faults = []

    # every cell, fill and tap included, keeps its master, place and orientation
    if base["COMPONENTS"] != eco["COMPONENTS"]:
        names = set(base["COMPONENTS"]) | set(eco["COMPONENTS"])
        moved = sorted(name for name in names if base["COMPONENTS"].get(name) != eco["COMPONENTS"].get(name))
        faults += [f"component {name} differs" for name in moved]

    # supplies keep their wiring
    if base["SPECIALNETS"] != eco["SPECIALNETS"]:
        faults.append("the special nets differ")

    # every net that the ECO did not touch keeps its connections and wires
    kept = 0
    for name, entry in base["NETS"].items():
        if name in touched:
            continue
        if eco["NETS"].get(name) != entry:
            faults.append(f"net {name} differs")
        else:
            kept += 1
    added = sorted(set(eco["NETS"]) - set(base["NETS"]) - touched)
    faults += [f"net {name} is new but not listed as touched" for name in added]

    for fault in faults[:20]:
        print(f"eco wires: {fault}")
    if faults:
        print(f"eco wires: FAIL, {len(faults)} differences outside the {len(touched)} touched nets")
        return 1
    print(f"eco wires: {kept} untouched nets keep their wires, {len(touched)} nets touched, "
          f"{len(base['COMPONENTS'])} components unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
