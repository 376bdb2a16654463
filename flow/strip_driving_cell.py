#!/usr/bin/env python3
"""Constraints without driving cells, for block views"""

import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: strip_driving_cell.py IN.sdc OUT.sdc")
    kept = []
    dropped = 0
    command = []
    for line in open(sys.argv[1]).read().splitlines():
        command.append(line)
        if line.rstrip().endswith("\\"):
            continue
        if command[0].lstrip().startswith("set_driving_cell"):
            dropped += 1
        else:
            kept.extend(command)
        command = []
    kept.extend(command)
    with open(sys.argv[2], "w") as out:
        out.write("\n".join(kept) + "\n")
    print(f"strip_driving_cell: {dropped} set_driving_cell commands left out of {sys.argv[2]}")


if __name__ == "__main__":
    main()
