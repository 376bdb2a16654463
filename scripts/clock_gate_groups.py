#!/usr/bin/env python3
"""Clock gates of a flat netlist and the registers behind each."""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[\w$.\[\]]+)\s*\(\s*$")
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")


def read_instances(path):
    instances = []
    with open(path) as stream:
        current = None
        for line in stream:
            if current is None:
                match = INSTANCE.match(line)
                if match and match.group(1) not in ("module", "input", "output", "wire"):
                    current = [match.group(1), match.group(2).lstrip("\\"), {}]
                continue
            for pin, net in CONNECTION.findall(line):
                current[2][pin] = net.strip().lstrip("\\")
            if line.strip().endswith(");"):
                instances.append(current)
                current = None
    return instances


def group_name(registers):
    names = [re.sub(r"\$.*$", "", name) for name in registers]
    names = sorted({re.sub(r"\[\d+\]$", "", name) for name in names})
    if len(names) <= 2:
        return ", ".join(names)
    prefix = names[0]
    for name in names[1:]:
        while not name.startswith(prefix):
            prefix = prefix[:-1]
    return f"{prefix}* ({len(names)} names)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--gate", default="ICG", help="prefix of the clock gate cells")
    parser.add_argument("--register", default=r"^(DFF|SDF|ASYNC_DFF)",
                        help="pattern of the register cells")
    parser.add_argument("--inferred", default=r"^clockgate\$",
                        help="pattern of the names of inferred gates")
    args = parser.parse_args()

    print(f"clock gates: reading {args.netlist}", file=sys.stderr)
    instances = read_instances(args.netlist)
    if not instances:
        sys.exit(f"clock gates: no instances in {args.netlist}")
    register = re.compile(args.register)
    inferred = re.compile(args.inferred)

    behind = collections.defaultdict(list)
    for master, name, pins in instances:
        if register.match(master) and "CLK" in pins:
            behind[pins["CLK"]].append(name)

    rows = []
    for master, name, pins in instances:
        if not master.startswith(args.gate):
            continue
        registers = behind.get(pins.get("GCLK", ""), [])
        kind = "inferred" if inferred.match(name) else "instance"
        rows.append((kind, name, pins.get("ENA", "-"), len(registers), group_name(registers)))
    if not rows:
        sys.exit(f"clock gates: no {args.gate} cells in {args.netlist}")

    print("kind\tgate\tenable\tregisters\tgroup")
    for row in sorted(rows, key=lambda row: (row[0], -row[3], row[1])):
        print("\t".join(str(field) for field in row))

    for kind in ("instance", "inferred"):
        sizes = [row[3] for row in rows if row[0] == kind]
        if not sizes:
            continue
        histogram = collections.Counter(min(size, 32) for size in sizes)
        spread = ", ".join(f"{size}{'+' if size == 32 else ''}: {count}"
                           for size, count in sorted(histogram.items()))
        print(f"clock gates: {len(sizes)} {kind} gates drive {sum(sizes)} registers "
              f"(by registers a gate: {spread})", file=sys.stderr)


if __name__ == "__main__":
    main()
