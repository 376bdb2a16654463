#!/usr/bin/env python3
"""How near one register comes to each corner's own reference register.

Reads the arrival files of runs/handoff-1-arrivals.tcl, one for each of the
slow, fast and typical corners, and for each clock prints the register that
the port budgets count from at each corner (nearest the mean midpoint of
early and late arrival, ties by name) and the register that comes nearest
to all three, by two measures: the largest difference in early or late
arrival, which a path with one port sees, and the largest difference in
late less early arrival, which a path from an input port to an output port
sees. Figures of runs/handoff-1.rst.
"""

import argparse
import collections
import sys

CORNERS = ("slow", "fast", "typical")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    for corner in CORNERS:
        parser.add_argument(f"--{corner}", required=True, help=f"arrival file of the {corner} corner")
    args = parser.parse_args()

    arrivals = collections.defaultdict(dict)
    for corner in CORNERS:
        with open(getattr(args, corner)) as stream:
            for number, line in enumerate(stream, 1):
                words = line.split()
                if len(words) != 4:
                    sys.exit(f"registers: line {number} of {getattr(args, corner)} unread: {line.strip()}")
                arrivals[(words[0], words[1])][corner] = (float(words[2]), float(words[3]))
    clocks = sorted({clock for clock, _ in arrivals})
    if not clocks:
        sys.exit("registers: no register read")
    for clock in clocks:
        pins = {pin: times for (name, pin), times in arrivals.items() if name == clock}
        if any(len(times) != len(CORNERS) for times in pins.values()):
            sys.exit(f"registers: a {clock} register lacks a corner")
        picks = {}
        for corner in CORNERS:
            middle = {pin: sum(times[corner]) / 2 for pin, times in pins.items()}
            mean = sum(middle.values()) / len(middle)
            picks[corner] = min(sorted(middle), key=lambda pin: abs(middle[pin] - mean))
            early, late = pins[picks[corner]][corner]
            print(f"{clock} {corner}: {len(pins)} registers, mean {mean:.2f} ps, reference {picks[corner]}, "
                  f"early {early:.2f} late {late:.2f} ps")

        def gaps(pin):
            one_port = 0.0
            port_to_port = 0.0
            for corner in CORNERS:
                early = pins[pin][corner][0] - pins[picks[corner]][corner][0]
                late = pins[pin][corner][1] - pins[picks[corner]][corner][1]
                one_port = max(one_port, abs(early), abs(late))
                port_to_port = max(port_to_port, abs(late - early))
            return one_port, port_to_port

        figures = {pin: gaps(pin) for pin in sorted(pins)}
        best = min(figures, key=lambda pin: figures[pin][0])
        print(f"{clock} nearest in early and late arrival: {best}, {figures[best][0]:.3f} ps; "
              f"late less early {figures[best][1]:.3f} ps")
        best = min(figures, key=lambda pin: figures[pin][1])
        print(f"{clock} nearest in late less early arrival: {best}, {figures[best][1]:.3f} ps; "
              f"early and late {figures[best][0]:.3f} ps")


if __name__ == "__main__":
    main()
