#!/usr/bin/env python3
"""IR drop maps of the top"""

import argparse
import csv
import gzip
import math
import os
import pathlib
import re
import struct
import sys
import zlib

ROOT = pathlib.Path(__file__).resolve().parent.parent
COLUMNS = ("Instance", "X location", "Y location", "Voltage")
FLIPS = {"N": (False, False), "FN": (True, False), "FS": (False, True), "S": (True, True)}


class Unreadable(Exception):
    pass


# Inputs

def read_lane_size(path):
    try:
        text = path.read_text()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    match = re.search(r"^MACRO (\S+).*?^\s*SIZE ([0-9.]+) BY ([0-9.]+)", text, re.M | re.S)
    if not match:
        raise Unreadable(f"no MACRO with a SIZE in {path}")
    return match.group(1), (float(match.group(2)), float(match.group(3)))


def read_floorplan(path, lane_master):
    die = scale = None
    lanes, supplies = {}, {}
    section = net = None
    try:
        stream = open(path)
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    with stream:
        for line in stream:
            if scale is None and line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif re.match(r"^(COMPONENTS|SPECIALNETS) ", line):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS" and f" {lane_master} " in line:
                match = re.search(r"-\s+(\S+)\s+(\S+).*?(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", line)
                if not match:
                    raise Unreadable(f"unreadable placement in {path}: {line.strip()}")
                name, _, x, y, orient = match.groups()
                lanes[name] = (int(x), int(y), orient)
            elif section == "SPECIALNETS":
                head = re.match(r"^\s*-\s+(\S+)", line)
                if head:
                    net = head.group(1)
                use = re.search(r"\+\s+USE\s+(POWER|GROUND)", line)
                if use and net:
                    supplies[net] = use.group(1)
    if scale is None or die is None:
        raise Unreadable(f"no UNITS or DIEAREA in {path}")
    if not lanes:
        raise Unreadable(f"no {lane_master} placed in {path}")
    die = tuple(value / scale for value in die)
    lanes = {name: (x / scale, y / scale, orient) for name, (x, y, orient) in lanes.items()}
    return die, lanes, supplies


def read_keepout(path, die):
    match = re.search(r"^set pnr\(keepout\)\s+\{([^}]*)\}", path.read_text(), re.M)
    if not match:
        raise Unreadable(f"no keep-out in {path}")
    west, south, east, north = (float(value) for value in match.group(1).split())
    center = (die[0] + die[2]) / 2
    return (center + west, die[1] + south, center + east, die[1] + north)


def read_supply(flow_home):
    # Take the supply from the typical corner, where sign-off analyses power.
    folder = pathlib.Path(flow_home) / "platforms" / "asap7" / "lib" / "NLDM"
    path = folder / "asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz"
    try:
        with gzip.open(path, "rt") as stream:
            for line in stream:
                match = re.search(r"nom_voltage\s*:\s*([0-9.]+)", line)
                if match:
                    return float(match.group(1))
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    raise Unreadable(f"no nom_voltage in {path}")


def read_voltages(path, ground, supply):
    nodes = []
    try:
        stream = open(path, newline="")
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    with stream:
        reader = csv.DictReader(stream)
        if reader.fieldnames is None or any(column not in reader.fieldnames for column in COLUMNS):
            raise Unreadable(f"{path} lacks the columns {', '.join(COLUMNS)}")
        for row in reader:
            try:
                x, y, volts = (float(row[column]) for column in COLUMNS[1:])
            except (TypeError, ValueError):
                raise Unreadable(f"{path} line {reader.line_num}: unreadable row {row}")
            if not all(math.isfinite(value) for value in (x, y, volts)):
                raise Unreadable(f"{path} line {reader.line_num}: a value is not finite")
            drop = volts if ground else supply - volts
            nodes.append((row["Instance"].replace("\\", ""), x, y, drop))
    if not nodes:
        raise Unreadable(f"{path} holds no voltages")
    return nodes


# Geometry

def lane_outlines(lanes, size):
    outlines = {}
    for name, (x, y, orient) in lanes.items():
        if orient not in FLIPS:
            raise Unreadable(f"{name} is turned ({orient}), which the outline does not follow")
        outlines[name] = (x, y, x + size[0], y + size[1])
    return outlines


def inside(x, y, box):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


# Picture

FONT = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111", "3": "111001111001111",
    "4": "101101111001001", "5": "111100111001111", "6": "111100111101111", "7": "111001001001001",
    "8": "111101111101111", "9": "111101111001111", ".": "000000000000010", " ": "000000000000000",
    "%": "101001010100101", "m": "000000111111101", "V": "101101101101010", "D": "110101101101110",
    "S": "111100111001111",
}


def color(fraction):
    # Blue through cyan, green and yellow to red
    stops = ((0.0, (20, 30, 140)), (0.25, (0, 160, 220)), (0.5, (40, 190, 60)),
             (0.75, (240, 210, 0)), (1.0, (220, 30, 20)))
    fraction = min(1.0, max(0.0, fraction))
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(first, second))
    return stops[-1][1]


class Canvas:
    def __init__(self, width, height, background):
        self.width, self.height = width, height
        self.pixels = bytearray(bytes(background) * (width * height))

    def fill(self, x0, y0, x1, y1, rgb):
        x0, x1 = max(0, x0), min(self.width, x1)
        y0, y1 = max(0, y0), min(self.height, y1)
        if x0 >= x1:
            return
        run = bytes(rgb) * (x1 - x0)
        for row in range(y0, y1):
            start = (row * self.width + x0) * 3
            self.pixels[start:start + len(run)] = run

    def frame(self, x0, y0, x1, y1, rgb, thickness=1, dash=0):
        for offset in range(thickness):
            for x in range(x0, x1 + 1):
                if not dash or (x // dash) % 2 == 0:
                    self.fill(x, y0 + offset, x + 1, y0 + offset + 1, rgb)
                    self.fill(x, y1 - offset, x + 1, y1 - offset + 1, rgb)
            for y in range(y0, y1 + 1):
                if not dash or (y // dash) % 2 == 0:
                    self.fill(x0 + offset, y, x0 + offset + 1, y + 1, rgb)
                    self.fill(x1 - offset, y, x1 - offset + 1, y + 1, rgb)

    def text(self, x, y, words, rgb, size=3):
        for char in words:
            glyph = FONT[char]
            for index, bit in enumerate(glyph):
                if bit == "1":
                    column, row = index % 3, index // 3
                    self.fill(x + column * size, y + row * size, x + (column + 1) * size, y + (row + 1) * size, rgb)
            x += 4 * size

    def write_png(self, path):
        rows = b"".join(b"\x00" + bytes(self.pixels[row * self.width * 3:(row + 1) * self.width * 3])
                        for row in range(self.height))

        def chunk(tag, data):
            return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                         + chunk(b"IEND", b""))


def draw_map(path, rail, nodes, die, outlines, keepout, worst_lane, lane_drops, supply, scale, cell):
    width = round((die[2] - die[0]) * scale)
    height = round((die[3] - die[1]) * scale)
    legend = 90
    canvas = Canvas(width + legend, height, (40, 40, 40))
    top = max(drop for *_, drop in nodes)
    span = top if top > 0 else 1.0

    def to_pixel(x, y):
        return round((x - die[0]) * scale), round((die[3] - y) * scale)

    # fill the lane outlines with their worst drop
    for name, box in outlines.items():
        x0, y1 = to_pixel(box[0], box[1])
        x1, y0 = to_pixel(box[2], box[3])
        canvas.fill(x0, y0, x1, y1, color(lane_drops[name] / span))

    # paint the worst drop of each bin
    bins = {}
    for _, x, y, drop in nodes:
        key = (int((x - die[0]) // cell), int((y - die[1]) // cell))
        if drop > bins.get(key, -math.inf):
            bins[key] = drop
    for (column, row), drop in bins.items():
        x0, y1 = to_pixel(die[0] + column * cell, die[1] + row * cell)
        x1, y0 = to_pixel(die[0] + (column + 1) * cell, die[1] + (row + 1) * cell)
        canvas.fill(x0, y0, max(x1, x0 + 1), max(y1, y0 + 1), color(drop / span))

    # outline the lanes, the worst one twice as thick, and the keep-out
    for name, box in outlines.items():
        x0, y1 = to_pixel(box[0], box[1])
        x1, y0 = to_pixel(box[2], box[3])
        canvas.frame(x0, y0, x1 - 1, y1 - 1, (255, 255, 255), 4 if name == worst_lane else 2)
        canvas.text(x0 + 8, y0 + 8, name[-1], (255, 255, 255), 4)
    x0, y1 = to_pixel(keepout[0], keepout[1])
    x1, y0 = to_pixel(keepout[2], keepout[3])
    canvas.frame(x0, y0, x1 - 1, y1 - 1, (255, 120, 0), 2, dash=6)

    # draw the scale from no drop to the worst
    bar = (width + 20, 50, width + 40, height - 50)
    for row in range(bar[1], bar[3]):
        canvas.fill(bar[0], row, bar[2], row + 1, color((bar[3] - row) / (bar[3] - bar[1])))
    canvas.text(width + 10, 6, rail, (255, 255, 255))
    canvas.text(width + 10, 28, f"{top * 1e3:.1f}", (255, 255, 255))
    canvas.text(width + 10, bar[3] + 6, "0 mV", (255, 255, 255))
    canvas.text(width + 10, bar[3] + 26, f"{100 * top / supply:.2f}%", (255, 255, 255))
    canvas.write_png(path)


# Summary

def main():
    parser = argparse.ArgumentParser(description="Map the static IR drop of the top's supply rails.")
    parser.add_argument("--signoff-out", type=pathlib.Path, default=ROOT / "build" / "signoff" / "cdd_top",
                        help="folder of the sign-off run, which holds ir/NET.voltage.csv")
    parser.add_argument("--def", dest="def_file", type=pathlib.Path,
                        default=ROOT / "build" / "cdd_top" / "final" / "cdd_top.def")
    parser.add_argument("--lane-lef", type=pathlib.Path, default=ROOT / "build" / "cdd_lane" / "views" / "cdd_lane.lef")
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--dest", type=pathlib.Path, default=ROOT / "build" / "checks" / "ir")
    parser.add_argument("--scale", type=float, default=2.0, help="pixels per um")
    parser.add_argument("--bin", type=float, default=2.0, help="map resolution in um")
    args = parser.parse_args()

    # clear the last run's results, so that a failed run leaves none
    for stale in [args.dest / "summary.txt"] + [args.dest / f"{rail}.png" for rail in args.rails]:
        stale.unlink(missing_ok=True)

    try:
        supply = read_supply(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
        lane_master, lane_size = read_lane_size(args.lane_lef)
        print(f"ir map: floorplan from {args.def_file}", flush=True)
        die, lanes, supplies = read_floorplan(args.def_file, lane_master)
        outlines = lane_outlines(lanes, lane_size)
        keepout = read_keepout(ROOT / "flow" / "top" / "settings.tcl", die)

        # read every rail before drawing any
        rails = {}
        for rail in args.rails:
            if rail not in supplies:
                raise Unreadable(f"{rail} is no supply net of {args.def_file}")
            path = args.signoff_out / "ir" / f"{rail}.voltage.csv"
            print(f"ir map: reading {path}", flush=True)
            rails[rail] = read_voltages(path, supplies[rail] == "GROUND", supply)
    except Unreadable as error:
        print(f"ir map: FAIL, {error}")
        sys.exit(1)

    # find the worst drop of each rail, lane and the rest of the top
    results = {}
    for rail, nodes in rails.items():
        worst = max(nodes, key=lambda node: node[3])
        lane_drops = {}
        for name, box in outlines.items():
            drops = [drop for instance, x, y, drop in nodes
                     if instance == name or instance.startswith(name + "/") or inside(x, y, box)]
            if not drops:
                print(f"ir map: FAIL, no {rail} voltage at or inside {name}")
                sys.exit(1)
            lane_drops[name] = max(drops)
        rest = [drop for instance, x, y, drop in nodes
                if not any(instance == name or inside(x, y, box) for name, box in outlines.items())]
        results[rail] = (worst, lane_drops, max(rest) if rest else None)

    # name the lane placement with the largest drop
    worst_lane = max(outlines, key=lambda name: max(results[rail][1][name] for rail in results))
    worst_rail = max(results, key=lambda rail: results[rail][1][worst_lane])
    box = outlines[worst_lane]
    place = ("north" if box[1] + box[3] > die[1] + die[3] else "south") + "-" + \
        ("east" if box[0] + box[2] > die[0] + die[2] else "west")

    args.dest.mkdir(parents=True, exist_ok=True)
    for rail, nodes in rails.items():
        picture = args.dest / f"{rail}.png"
        draw_map(picture, rail, nodes, die, outlines, keepout, worst_lane, results[rail][1], supply,
                 args.scale, args.bin)
        print(f"ir map: wrote {picture}", flush=True)

    def share(drop):
        return f"{drop * 1e3:8.2f} mV {100 * drop / supply:6.3f} %"

    lines = [f"Static IR drop from {args.signoff_out / 'ir'}, supply {supply:.3f} V", ""]
    lines.append(f"{'rail':6} {'worst':>20}  at")
    for rail, (worst, _, _) in results.items():
        instance, x, y, drop = worst
        lines.append(f"{rail:6} {share(drop)}  {instance} ({x:.2f}, {y:.2f})")
    lines += ["", f"{'part':18}" + "".join(f" {rail:>20}" for rail in results)]
    for name in sorted(outlines):
        label = f"{name} {lanes[name][2]}"
        lines.append(f"{label:18}" + "".join(f" {share(results[rail][1][name])}" for rail in results))
    lines.append(f"{'top outside lanes':18}" + "".join(
        f" {share(results[rail][2]) if results[rail][2] is not None else 'no nodes':>20}" for rail in results))
    lines += ["", f"Worst lane placement: {worst_lane} ({lanes[worst_lane][2]}, {place}), "
              f"{results[worst_rail][1][worst_lane] * 1e3:.2f} mV "
              f"({100 * results[worst_rail][1][worst_lane] / supply:.3f} %) on {worst_rail}"]
    summary = args.dest / "summary.txt"
    summary.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"ir map: wrote {summary}")


if __name__ == "__main__":
    main()
