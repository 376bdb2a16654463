#!/usr/bin/env python3
"""IR drop along the top's supply path"""

import argparse
import bisect
import collections
import csv
import heapq
import math
import os
import pathlib
import re
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
CURRENT_COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                   "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
VOLTAGE_COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
TERMS = ["Pad", "V9", "M9", "V8", "M8", "V7", "M7", "V6", "M6"]
TERM_NAMES = {
    "Pad": "Pad lateral", "V9": "V9 vias (M9-Pad)",
    "M9": "M9 lateral", "V8": "V8 vias (M8-M9)", "M8": "M8 lateral", "V7": "V7 vias (M7-M8)",
    "M7": "M7 lateral", "V6": "V6 vias (M6-M7)", "M6": "M6 in the lane's pins",
    "lower": "layers below M6", "hidden": "through other macros",
}

# The analysis merges the nodes of a layer that lie closer than its node
# pitch, the smaller of 10 um and 10 routing pitches, and joins the two ends
# of a via at one node each where the via is smaller than that pitch. No file
# holds these rules, so they are set here and proved by matching every via
# edge of the current file.
NODE_PITCH_UM = 10.0
NODE_PITCH_TRACKS = 10

START = time.monotonic()
DBU = 1000


class Failure(Exception):
    pass


def progress(message):
    print(f"ir path: {time.monotonic() - START:6.1f} s  {message}", flush=True)


def read_text(path):
    try:
        return pathlib.Path(path).read_text()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")


# Technology

class Tech:
    def __init__(self, path):
        text = read_text(path)
        units = re.search(r"^\s*DATABASE MICRONS (\d+)", text, re.M)
        if not units:
            raise Failure(f"no DATABASE MICRONS in {path}")
        self.dbu = int(units.group(1))
        global DBU
        DBU = self.dbu
        self.layers, self.kind, self.pitch, self.cut_classes, self.lef_ohms = [], {}, {}, {}, {}
        self.horizontal = {}
        for match in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1\b", text, re.M | re.S):
            name, body = match.groups()
            kind = re.search(r"^\s*TYPE (\S+) ;", body, re.M)
            if not kind or kind.group(1) not in ("ROUTING", "CUT"):
                continue
            self.layers.append(name)
            self.kind[name] = kind.group(1)
            resistance = re.search(r"^\s*RESISTANCE (?:RPERSQ )?([0-9.eE+-]+)", body, re.M)
            if resistance:
                self.lef_ohms[name] = float(resistance.group(1))
            if kind.group(1) == "ROUTING":
                pitch = re.search(r"^\s*PITCH ([0-9.]+)(?: ([0-9.]+))?\s*;", body, re.M)
                direction = re.search(r"^\s*DIRECTION (\S+)", body, re.M)
                if not pitch or not direction:
                    raise Failure(f"{path}: {name} lacks a PITCH or DIRECTION")

                # Take the pitch across the layer's direction, as odb does
                across = pitch.group(2) if pitch.group(2) and direction.group(1) == "HORIZONTAL" else pitch.group(1)
                self.pitch[name] = round(float(across) * self.dbu)
                self.horizontal[name] = direction.group(1) == "HORIZONTAL"
            else:
                rules = re.findall(r"CUTCLASS \S+ WIDTH ([0-9.]+)(?: LENGTH ([0-9.]+))?(?: CUTS (\d+))? ;", body)
                self.cut_classes[name] = [(round(float(width) * self.dbu),
                                           round(float(length) * self.dbu) if length else None, int(cuts))
                                          for width, length, cuts in rules if cuts]
        self.index = {name: number for number, name in enumerate(self.layers)}
        self.fixed_vias = read_via_rects(text, r"^VIA (\S+)[^\n]*\n(.*?)^END \1\b", self.dbu)
        if not self.layers:
            raise Failure(f"no routing or cut layers in {path}")

    def cut_between(self, lower, upper):
        position = self.index[lower]
        if self.index.get(upper) != position + 2 or self.kind[self.layers[position + 1]] != "CUT":
            raise Failure(f"no cut layer between {lower} and {upper}")
        return self.layers[position + 1]

    def node_pitch(self, layer):
        return min(round(NODE_PITCH_UM * self.dbu), NODE_PITCH_TRACKS * max(1, self.pitch[layer]))

    def effective_cuts(self, layer, rect):
        width, height = rect[2] - rect[0], rect[3] - rect[1]
        for side, length, cuts in self.cut_classes.get(layer, ()):
            if width == side and (length is None or height == length):
                return cuts
            if height == side and (length is None or width == length):
                return cuts
        return 1


def read_via_rects(text, pattern, dbu):
    vias = {}
    for match in re.finditer(pattern, text, re.M | re.S):
        rects, layer = [], None
        for line in match.group(2).splitlines():
            named = re.match(r"\s*LAYER (\S+)", line)
            if named:
                layer = named.group(1)
            box = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
            if box and layer:
                rects.append((layer, *(round(float(value) * dbu) for value in box.groups())))
        vias[match.group(1)] = rects
    return vias


# The analysis' own script

def read_analysis_script(path):
    text = read_text(path)
    ohms = re.search(r"^set ::so::ohms \[list (.*?)\]\s*$", text, re.M)
    volts = re.search(r'^set ::so::volts "([0-9.eE+-]+)"', text, re.M)
    sources = re.search(r"^set ::so::sources (.*)$", text, re.M)
    watts = re.search(r"^set ::so::watts \[list (.*?)\]\s*$", text, re.M)
    if not (ohms and volts and sources and watts):
        raise Failure(f"{path} lacks the layer resistances, supply, sources or powers")
    values = re.findall(r'"([^"]*)"', ohms.group(1))
    try:
        ohms = {layer: float(value) for layer, value in zip(values[0::2], values[1::2])}
        powers = re.findall(r'"([^"]*)"', watts.group(1))
        powers = {name: float(value) for name, value in zip(powers[0::2], powers[1::2])}
    except ValueError:
        raise Failure(f"{path}: a resistance or power is not a number")
    boxes = [(layer, tuple(int(value) for value in box)) for layer, *box in
             re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', sources.group(1))]
    if not boxes:
        raise Failure(f"{path} names no source boxes")
    return ohms, float(volts.group(1)), boxes, powers


# Views of the macros

def read_macro_lef(path, dbu):
    text = read_text(path)
    macros = {}
    for match in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END \1\b", text, re.M | re.S):
        name, body = match.groups()
        size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+)", body, re.M)
        kind = re.search(r"^\s*CLASS (\S+)", body, re.M)
        if not size or not kind:
            raise Failure(f"{path}: {name} lacks a SIZE or CLASS")
        pins = {}
        for pin in re.finditer(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\b", body, re.M | re.S):
            if not re.search(r"USE (POWER|GROUND)", pin.group(2)):
                continue
            rects, layer = [], None
            for line in pin.group(2).splitlines():
                named = re.match(r"\s*LAYER (\S+)", line)
                if named:
                    layer = named.group(1)
                box = re.match(r"\s*RECT\s+(?:MASK \d+\s+)?(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
                if box:
                    rects.append((layer, tuple(round(float(value) * dbu) for value in box.groups())))
            pins[pin.group(1)] = rects
        macros[name] = {"size": (round(float(size.group(1)) * dbu), round(float(size.group(2)) * dbu)),
                        "class": kind.group(1), "pins": pins}
    return macros


def place(rect, size, x, y, orient):
    x0, y0, x1, y1 = rect
    width, height = size
    if orient in ("FN", "S"):
        x0, x1 = width - x1, width - x0
    if orient in ("FS", "S"):
        y0, y1 = height - y1, height - y0
    return (x0 + x, y0 + y, x1 + x, y1 + y)


# Layout

class Layout:
    def __init__(self, path, net, tech, macros):
        text = read_text(path)
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
        if not units or int(units.group(1)) != tech.dbu:
            raise Failure(f"{path} is not in the technology's {tech.dbu} units per um")
        self.vias = dict(tech.fixed_vias)
        self.vias.update(self.read_via_section(text, path, tech))
        self.instances = {}
        for name, master, x, y, orient in re.findall(
                r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text, re.M):
            if master in macros:
                if orient not in ("N", "S", "FN", "FS"):
                    raise Failure(f"{name} is turned {orient}, which this script does not follow")
                self.instances[name.replace("\\", "")] = (master, int(x), int(y), orient)
        self.wires = collections.defaultdict(list)
        self.enclosures = collections.defaultdict(list)
        self.via_boxes = []
        self.read_net(text, path, net, tech)
        for name, (master, x, y, orient) in self.instances.items():
            for layer, rect in macros[master]["pins"].get(net, ()):
                self.wires[layer].append(place(rect, macros[master]["size"], x, y, orient))

        # The analysis merges a layer's shapes and slices them across its
        # direction. Where via metal reaches past the straps (the Pad vias at
        # the straps' ends), its pieces are not the straps, so that layer is
        # sliced here too, because the pieces set the node merging and the
        # widths.
        for layer in self.overhung_layers():
            self.wires[layer] = slice_shapes(self.wires[layer] + self.enclosures[layer], tech.horizontal[layer])
            progress(f"{net}: {layer} merged and sliced into {len(self.wires[layer])} pieces")

    def overhung_layers(self):
        layers = []
        for layer, rects in self.enclosures.items():
            wires = ShapeIndex({layer: self.wires.get(layer, [])})
            for rect in set(rects):
                under = wires.at(layer, (rect[0] + rect[2]) // 2, (rect[1] + rect[3]) // 2)
                if under and not any(wire[0] <= rect[0] and wire[1] <= rect[1] and wire[2] >= rect[2]
                                     and wire[3] >= rect[3] for wire in under):
                    layers.append(layer)
                    break
        return layers

    def read_via_section(self, text, path, tech):
        section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
        vias = {}

        # drawn vias run over several lines, up to the semicolon
        for match in re.finditer(r"^\s*-\s+(\S+)(.*?);", section.group(1) if section else "", re.M | re.S):
            name, body = match.groups()
            if "VIARULE" not in body:
                vias[name] = drawn_via(name, body, path, tech)
                continue
            keys = set(re.findall(r"\+ (\w+)", body))
            if keys - {"VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL"}:
                raise Failure(f"{path}: via {name} uses {sorted(keys)}, which this script does not follow")

            def numbers(key, count):
                found = re.search(key + r"((?:\s+-?\d+){%d})" % count, body)
                if not found:
                    raise Failure(f"{path}: via {name} lacks {key}")
                return [int(value) for value in found.group(1).split()]

            cut_x, cut_y = numbers("CUTSIZE", 2)
            space_x, space_y = numbers("CUTSPACING", 2)
            bottom_x, bottom_y, top_x, top_y = numbers("ENCLOSURE", 4)
            rows, columns = numbers("ROWCOL", 2) if "ROWCOL" in keys else (1, 1)
            bottom, cut, top = re.search(r"LAYERS (\S+) (\S+) (\S+)", body).groups()
            width = columns * cut_x + (columns - 1) * space_x
            height = rows * cut_y + (rows - 1) * space_y
            if width % 2 or height % 2:
                raise Failure(f"{path}: via {name} has an odd array size")
            rects = [(cut, -width // 2 + column * (cut_x + space_x), -height // 2 + row * (cut_y + space_y),
                      -width // 2 + column * (cut_x + space_x) + cut_x, -height // 2 + row * (cut_y + space_y) + cut_y)
                     for row in range(rows) for column in range(columns)]
            rects.append((bottom, -width // 2 - bottom_x, -height // 2 - bottom_y,
                          width // 2 + bottom_x, height // 2 + bottom_y))
            rects.append((top, -width // 2 - top_x, -height // 2 - top_y, width // 2 + top_x, height // 2 + top_y))
            vias[name] = rects
        return vias

    def read_net(self, text, path, net, tech):
        section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
        body = re.search(r"^\s*-\s+%s\s(.*?);\s*$" % re.escape(net), section.group(1) if section else "", re.M | re.S)
        if not body:
            raise Failure(f"{path} has no special net {net}")
        use = re.search(r"\+\s+USE\s+(POWER|GROUND)", body.group(1))
        if not use:
            raise Failure(f"{path}: {net} is neither a power nor a ground net")
        self.ground = use.group(1) == "GROUND"
        statements = re.split(r"\s(?:\+ ROUTED|NEW)\s", body.group(1))[1:]
        if not statements:
            raise Failure(f"{path}: {net} has no routing")
        for statement in statements:
            statement = re.sub(r"\s+\+\s+USE\s+\w+\s*$", "", statement.strip())
            match = re.fullmatch(r"(\S+) (\d+) \+ SHAPE \w+((?: \( [-\d*]+ [-\d*]+ \))+)(?: (\S+))?", statement)
            if not match:
                raise Failure(f"{path}: unreadable routing of {net}: {statement[:80]}")
            layer, width, points, via = match.groups()
            width = int(width)
            points = re.findall(r"\( ([-\d*]+) ([-\d*]+) \)", points)
            coordinates, last = [], None
            for x, y in points:
                last = (int(x) if x != "*" else last[0], int(y) if y != "*" else last[1])
                coordinates.append(last)
            if via:
                if via not in self.vias:
                    raise Failure(f"{path}: via {via} is defined nowhere")
                self.add_via(via, *coordinates[-1], tech)
                coordinates = coordinates[:-1] if len(coordinates) > 1 else []
            for (x0, y0), (x1, y1) in zip(coordinates, coordinates[1:]):
                if x0 != x1 and y0 != y1:
                    raise Failure(f"{path}: a diagonal {layer} wire of {net}")
                half = width // 2
                if x0 == x1:
                    self.wires[layer].append((x0 - half, min(y0, y1), x0 + half, max(y0, y1)))
                else:
                    self.wires[layer].append((min(x0, x1), y0 - half, max(x0, x1), y0 + half))

    def add_via(self, name, x, y, tech):
        rects = self.vias[name]
        metals = [rect for rect in rects if tech.kind.get(rect[0]) == "ROUTING"]
        cuts = [(rect[0], rect[1] + x, rect[2] + y, rect[3] + x, rect[4] + y)
                for rect in rects if tech.kind.get(rect[0]) == "CUT"]
        layers = sorted({rect[0] for rect in metals}, key=tech.index.get)
        if len(layers) != 2 or not cuts:
            raise Failure(f"via {name} does not join two layers")
        between = tech.cut_between(*layers)
        if {cut[0] for cut in cuts} != {between}:
            raise Failure(f"via {name} joins {layers[0]} and {layers[1]} but has cuts on "
                          f"{', '.join(sorted({cut[0] for cut in cuts}))}, not {between}")
        for layer, x0, y0, x1, y1 in metals:
            self.enclosures[layer].append((x0 + x, y0 + y, x1 + x, y1 + y))
        box = (min(rect[1] for rect in metals) + x, min(rect[2] for rect in metals) + y,
               max(rect[3] for rect in metals) + x, max(rect[4] for rect in metals) + y)
        self.via_boxes.append((layers[0], layers[1], x, y, cuts, box))


def drawn_via(name, body, path, tech):
    # A cut polygon counts as one cut on its bounding box, and a metal
    # polygon is cut into horizontal slabs
    keys = set(re.findall(r"\+\s*(\w+)", body))
    if not keys or keys - {"RECT", "POLYGON", "MASK"}:
        raise Failure(f"{path}: via {name} uses {sorted(keys)}, which this script does not follow")
    shapes = re.findall(
        r"\+\s*(RECT|POLYGON)\s+(\S+)(?:\s+\+\s*MASK\s+\d+)?((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)", body)
    if len(shapes) != len(re.findall(r"\+\s*(?:RECT|POLYGON)\b", body)):
        raise Failure(f"{path}: via {name} has a shape this script cannot read")
    rects = []
    for kind, layer, points in shapes:
        if layer not in tech.kind:
            raise Failure(f"{path}: via {name} has a shape on {layer}, which the technology LEF does not hold")
        points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", points)]
        if kind == "RECT" and len(points) != 2 or kind == "POLYGON" and len(points) < 4:
            raise Failure(f"{path}: via {name} has a {kind} on {layer} with {len(points)} points")
        xs, ys = [x for x, _ in points], [y for _, y in points]
        if kind == "RECT" or tech.kind[layer] == "CUT":
            rects.append((layer, min(xs), min(ys), max(xs), max(ys)))
            continue
        rects += [(layer, *box) for box in slabs(points, f"{path}: via {name} on {layer}")]
    return rects


def slabs(points, where):
    edges = list(zip(points, points[1:] + points[:1]))
    if any(x0 != x1 and y0 != y1 for (x0, y0), (x1, y1) in edges):
        raise Failure(f"{where}: a polygon with a slanted side")
    uprights = [(x0, min(y0, y1), max(y0, y1)) for (x0, y0), (x1, y1) in edges if x0 == x1 and y0 != y1]
    levels = sorted({y for _, y in points})
    boxes = []
    for bottom, top in zip(levels, levels[1:]):
        crossing = sorted(x for x, low, high in uprights if low <= bottom and high >= top)
        boxes += [(left, bottom, right, top) for left, right in zip(crossing[0::2], crossing[1::2])]
    return boxes


def slice_shapes(rects, horizontal):
    # cut a horizontal layer where its outline changes in x, a vertical one in y
    if not horizontal:
        rects = [(y0, x0, y1, x1) for x0, y0, x1, y1 in rects]
    rects = sorted(set(rects))
    edges = sorted({rect[0] for rect in rects} | {rect[2] for rect in rects})
    pieces, open_spans, active, waiting = [], {}, [], 0
    for left, right in zip(edges, edges[1:]):
        while waiting < len(rects) and rects[waiting][0] <= left:
            active.append(rects[waiting])
            waiting += 1
        active = [rect for rect in active if rect[2] > left]
        spans = []
        for _, low, _, high in sorted(active, key=lambda rect: rect[1]):
            if spans and low <= spans[-1][1]:
                spans[-1][1] = max(spans[-1][1], high)
            else:
                spans.append([low, high])
        spans = {tuple(span) for span in spans}
        for span in [span for span in open_spans if span not in spans]:
            pieces.append((open_spans.pop(span), span[0], left, span[1]))
        for span in spans:
            open_spans.setdefault(span, left)
    pieces += [(start, low, edges[-1], high) for (low, high), start in open_spans.items()]
    if not horizontal:
        pieces = [(y0, x0, y1, x1) for x0, y0, x1, y1 in pieces]
    return pieces


class ShapeIndex:
    BIN = 20000

    def __init__(self, rects_by_layer):
        self.bins = collections.defaultdict(list)
        for layer, rects in rects_by_layer.items():
            for rect in set(rects):
                for column in range(rect[0] // self.BIN, rect[2] // self.BIN + 1):
                    for row in range(rect[1] // self.BIN, rect[3] // self.BIN + 1):
                        self.bins[(layer, column, row)].append(rect)

    def at(self, layer, x, y):
        return [rect for rect in self.bins.get((layer, x // self.BIN, y // self.BIN), ())
                if rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]]


# Current file

class Network:
    def __init__(self, path, net, tech):
        self.net = net
        self.keys, self.index = [], {}
        self.first, self.second, self.current = [], [], []
        try:
            stream = open(path, newline="")
        except OSError as error:
            raise Failure(f"cannot read {path}: {error.strerror}")
        with stream:
            reader = csv.reader(stream)
            if next(reader, None) != CURRENT_COLUMNS:
                raise Failure(f"{path} does not start with the columns {', '.join(CURRENT_COLUMNS)}")
            for row in reader:
                try:
                    layer0, x0, y0, layer1, x1, y1, amps = row
                    first = (layer0, round(float(x0) * tech.dbu), round(float(y0) * tech.dbu))
                    second = (layer1, round(float(x1) * tech.dbu), round(float(y1) * tech.dbu))
                    amps = float(amps)
                except ValueError:
                    raise Failure(f"{path} line {reader.line_num}: unreadable row {','.join(row)[:80]}")
                if layer0 not in tech.index or layer1 not in tech.index or not math.isfinite(amps) or amps < 0:
                    raise Failure(f"{path} line {reader.line_num}: unknown layer or bad current in {','.join(row)[:80]}")
                self.first.append(self.node(first))
                self.second.append(self.node(second))
                self.current.append(amps)
        if not self.current:
            raise Failure(f"{path} holds no edges")

    def node(self, key):
        number = self.index.get(key)
        if number is None:
            number = self.index[key] = len(self.keys)
            self.keys.append(key)
        return number


def read_voltages(path):
    try:
        stream = open(path, newline="")
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    voltages = {}
    with stream:
        reader = csv.reader(stream)
        if next(reader, None) != VOLTAGE_COLUMNS:
            raise Failure(f"{path} does not start with the columns {', '.join(VOLTAGE_COLUMNS)}")
        for row in reader:
            try:
                voltages[row[0].replace("\\", "")] = float(row[5])
            except (IndexError, ValueError):
                raise Failure(f"{path} line {reader.line_num}: unreadable row {','.join(row)[:80]}")
    return voltages


# Resistance of every edge

# Surviving nodes of each layer, to find the one that took a merged node
class Nodes:
    BIN = 2000

    def __init__(self, keys, shapes):
        self.present = set(keys)
        self.shapes = shapes
        self.bins = collections.defaultdict(list)
        for key in keys:
            self.bins[(key[0], key[1] // self.BIN, key[2] // self.BIN)].append(key)
        self.rank = {}

    def order(self, key):
        # merging takes shared nodes first, then those on a shape's center
        # lines, then the rest, each group in x and then y
        rank = self.rank.get(key)
        if rank is None:
            holders = self.shapes.at(*key)
            if len(holders) > 1:
                group = 0
            elif holders and (key[1] == (holders[0][0] + holders[0][2]) // 2
                              or key[2] == (holders[0][1] + holders[0][3]) // 2):
                group = 1
            else:
                group = 2
            rank = self.rank[key] = (group, key[1], key[2])
        return rank

    def keeper(self, layer, x, y, radius):
        return self.keepers(layer, [(x, y)], (x, y, x, y), radius)[0]

    def candidates(self, layer, holders, box, radius):
        groups = ([], [], [])
        for column in range((box[0] - radius) // self.BIN, (box[2] + radius) // self.BIN + 1):
            for row in range((box[1] - radius) // self.BIN, (box[3] + radius) // self.BIN + 1):
                for key in self.bins.get((layer, column, row), ()):
                    if any(rect[0] <= key[1] <= rect[2] and rect[1] <= key[2] <= rect[3] for rect in holders):
                        groups[self.order(key)[0]].append(key)
        for group in groups:
            group.sort()
        return groups, [[key[1] for key in group] for group in groups]

    def keepers(self, layer, points, box, radius):
        # gather the candidates of the whole via once, by group and in x
        holders = self.shapes.at(layer, (box[0] + box[2]) // 2, (box[1] + box[3]) // 2)
        whole = self.candidates(layer, holders, box, radius)

        found = []
        for x, y in points:
            if (layer, x, y) in self.present:
                found.append((layer, x, y))
                continue
            groups, starts = whole

            # A cut beyond the shape at the via's center merges within the
            # piece of the sliced layer that holds it
            if not any(rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3] for rect in holders):
                own = self.shapes.at(layer, x, y)
                if not own:
                    raise Failure(f"a cut at {describe((layer, x, y))} lies outside the shape under its via")
                groups, starts = self.candidates(layer, own, (x, y, x, y), radius)
            best = None
            for group, xs in zip(groups, starts):
                position = bisect.bisect_left(xs, x - radius)
                while position < len(group) and group[position][1] <= x + radius:
                    if abs(group[position][2] - y) <= radius:
                        best = group[position]
                        break
                    position += 1
                if best:
                    break
            found.append(best)
        return found


def resistances(network, layout, tech, ohms):
    wires = ShapeIndex(layout.wires)
    enclosures = ShapeIndex(layout.enclosures)
    survivors = Nodes(network.keys, wires)
    count = len(network.current)
    ohm = [0.0] * count
    term = [""] * count

    # lateral edges: squares of the shape both ends lie on
    vias = {}
    for edge in range(count):
        first, second = network.keys[network.first[edge]], network.keys[network.second[edge]]
        if first[0] != second[0]:
            vias[(first, second)] = edge
            continue
        layer = first[0]
        common = set(wires.at(*first)) & set(wires.at(*second))
        if not common:
            common = set(enclosures.at(*first)) & set(enclosures.at(*second))
        if not common:
            raise Failure(f"{layer} edge {describe(first)} to {describe(second)} lies on no shape of the layout")
        along_x = abs(first[1] - second[1]) > abs(first[2] - second[2])
        length = max(abs(first[1] - second[1]), abs(first[2] - second[2]))
        width = max((rect[3] - rect[1]) if along_x else (rect[2] - rect[0]) for rect in common)
        if layer not in ohms:
            raise Failure(f"the analysis script sets no resistance for {layer}")
        ohm[edge] = ohms[layer] * length / width
        term[edge] = layer
    progress(f"{network.net}: {count - len(vias)} wire edges take the width of their shape")

    # via edges: cuts gathered at the surviving nodes of both layers
    cuts = collections.Counter()
    for lower, upper, x, y, via_cuts, box in layout.via_boxes:
        pitch = min(tech.node_pitch(lower), tech.node_pitch(upper))
        if max(box[2] - box[0], box[3] - box[1]) < pitch:
            points = [(x, y, sum(tech.effective_cuts(cut[0], cut[1:]) for cut in via_cuts))]
        else:
            points = [((cut[1] + cut[3]) // 2, (cut[2] + cut[4]) // 2, tech.effective_cuts(cut[0], cut[1:]))
                      for cut in via_cuts]
        spots = [(px, py) for px, py, _ in points]
        bottoms = survivors.keepers(lower, spots, box, tech.node_pitch(lower) // 2)
        tops = survivors.keepers(upper, spots, box, tech.node_pitch(upper) // 2)
        for bottom, top, (px, py, number) in zip(bottoms, tops, points):
            if bottom is None or top is None:
                raise Failure(f"a cut of the {lower}-{upper} via at {describe((lower, px, py))} meets no node")
            cuts[(bottom, top)] += number
    unmatched = [pair for pair in vias if pair not in cuts]
    spare = [pair for pair in cuts if pair not in vias]
    if unmatched or spare:
        example = (unmatched or spare)[0]
        raise Failure(f"{len(unmatched)} via edges of the current file have no cuts in the layout and {len(spare)} "
                      f"cut groups have no edge, such as {describe(example[0])} to {describe(example[1])}")
    for (first, second), edge in vias.items():
        layer = tech.cut_between(first[0], second[0])
        if layer not in ohms:
            raise Failure(f"the analysis script sets no resistance for {layer}")
        ohm[edge] = ohms[layer] / cuts[(first, second)]
        term[edge] = layer
    progress(f"{network.net}: {len(vias)} via edges matched to their cuts, {sum(cuts.values())} cuts in all")
    return ohm, term, cuts, survivors


def describe(key):
    return f"{key[0]} ({key[1] / DBU:.4f}, {key[2] / DBU:.4f})"


# Potentials

def macro_terminals(layout, macros, net, survivors, tech):
    # Each macro's pins meet at one node of its own, through a link the
    # current file leaves out, so the search crosses that node at no cost
    terminals = {}
    for name, (master, x, y, orient) in layout.instances.items():
        found = []
        for layer, rect in macros[master]["pins"].get(net, ()):
            placed = place(rect, macros[master]["size"], x, y, orient)
            center = ((placed[0] + placed[2]) // 2, (placed[1] + placed[3]) // 2)
            key = survivors.keeper(layer, *center, tech.node_pitch(layer) // 2)
            if key is None:
                raise Failure(f"the {layer} pin of {name} at {describe((layer, *center))} meets no node")
            found.append(key)
        terminals[name] = found
    return terminals


def potentials(network, drop, sources, terminals):
    count = len(network.keys)
    links = collections.defaultdict(list)
    for edge, (first, second) in enumerate(zip(network.first, network.second)):
        links[first].append((second, edge))
        links[second].append((first, edge))
    groups = collections.defaultdict(list)
    for name, keys in terminals.items():
        for key in keys:
            groups[network.index[key]].append(name)
    members = {name: [network.index[key] for key in keys] for name, keys in terminals.items()}
    potential = [math.inf] * count
    heap = [(0.0, node) for node in sources]
    for node in sources:
        potential[node] = 0.0
    crossed = set()
    while heap:
        value, node = heapq.heappop(heap)
        if value > potential[node]:
            continue
        for other, edge in links[node]:
            reach = value + drop[edge]
            if reach < potential[other]:
                potential[other] = reach
                heapq.heappush(heap, (reach, other))
        for name in groups.get(node, ()):
            if name in crossed:
                continue
            crossed.add(name)
            for other in members[name]:
                if value < potential[other]:
                    potential[other] = value
                    heapq.heappush(heap, (value, other))
    return potential, links


# Split of a lane's drop

def split_lane(keys, network, links, potential, drop, term):
    # orient each edge by the potentials and sum the current at the pins
    pins = [network.index[key] for key in keys]
    inflow = {}
    for pin in set(pins):
        total = 0.0
        for other, edge in links[pin]:
            if potential[other] < potential[pin]:
                total += network.current[edge]
            elif potential[other] > potential[pin]:
                total -= network.current[edge]
        inflow[pin] = total

    # gather the nodes the pins' current comes through
    cone, stack = set(), [pin for pin in inflow if inflow[pin] > 0]
    while stack:
        node = stack.pop()
        if node in cone:
            continue
        cone.add(node)
        for other, edge in links[node]:
            if potential[other] < potential[node] and network.current[edge] > 0:
                stack.append(other)

    # Share each node's drop among the layers in proportion to the current
    # that reaches it through each of its feeding edges
    shares = {}
    for node in sorted(cone, key=potential.__getitem__):
        weight, mix = 0.0, collections.Counter()
        for other, edge in links[node]:
            if potential[other] < potential[node] and network.current[edge] > 0:
                amps = network.current[edge]
                weight += amps
                label = term[edge] if term[edge] in TERMS else "lower"
                mix[label] += amps * drop[edge]
                for label_before, value in shares[other].items():
                    mix[label_before] += amps * value
        if weight > 0:
            shares[node] = collections.Counter({label: value / weight for label, value in mix.items()})
        else:
            shares[node] = collections.Counter({"hidden": potential[node]} if potential[node] > 0 else {})

    fed = sum(amps for amps in inflow.values() if amps > 0)
    result = collections.Counter()
    for pin, amps in inflow.items():
        if amps > 0:
            for label, value in shares[pin].items():
                result[label] += value * amps / fed
    reached = sum(potential[pin] * amps for pin, amps in inflow.items() if amps > 0) / fed
    return {"terms": result, "reached": reached, "current": fed,
            "back": -sum(amps for amps in inflow.values() if amps < 0), "inflow": inflow}


def crossings(macro_rects, network, term, cuts):
    # V6 edges that land on the lane's own pins
    rows = []
    for edge, (first, second) in enumerate(zip(network.first, network.second)):
        if term[edge] != "V6":
            continue
        lower = network.keys[first] if network.keys[first][0] == "M6" else network.keys[second]
        upper = network.keys[second] if lower is network.keys[first] else network.keys[first]
        for rect in macro_rects:
            if rect[0] <= lower[1] <= rect[2] and rect[1] <= lower[2] <= rect[3]:
                rows.append((lower, upper, network.current[edge], cuts[(lower, upper)], rect))
                break
    return rows


# Report

def entry_report(lane, layout, macros, net, result, network, links, term, cuts, drop):
    lines = []
    master, x, y, orient = layout.instances[lane]
    pin_rects = [place(rect, macros[master]["size"], x, y, orient)
                 for layer, rect in macros[master]["pins"].get(net, ()) if layer == "M6"]
    inflow = result["inflow"]
    entry = sorted(network.keys[node] for node, amps in inflow.items() if amps > 0)
    if not entry:
        raise Failure(f"{net}: no current enters the pins of {lane}")
    columns = sorted({key[1] for key in entry})
    center = x + macros[master]["size"][0] // 2
    where = " (the lane's vertical center line)" if columns == [center] else ""
    lines.append(f"  {lane} ({orient}): the analysis feeds the lane's current through {len(entry)} nodes "
                 f"on its {len(pin_rects)} M6 pin straps,")
    lines.append(f"  at x = {', '.join(f'{value / DBU:.3f}' for value in columns)} um{where}, "
                 f"y {entry[0][2] / DBU:.3f} to {entry[-1][2] / DBU:.3f} um")
    if result["back"] > 0:
        lines.append(f"  {result['back'] * 1e3:.3f} mA leaves the lane again through its pins")
    rows = crossings(pin_rects, network, term, cuts)
    if not rows:
        raise Failure(f"{net}: no V6 via lands on the M6 pins of {lane}")
    per_strap = collections.Counter(rect for *_, rect in rows)
    cut_counts = collections.Counter(number for *_, number, _ in rows)
    rows.sort(key=lambda row: -row[2])
    fed = result["current"]
    low, high = min(per_strap.values()), max(per_strap.values())
    lines.append(f"  {len(rows)} M7/M6 crossings on the pins, " + (f"{low}" if low == high else f"{low} to {high}")
                 + " on each strap, " + ("each with " if len(cut_counts) == 1 else "with ")
                 + ", ".join(f"{number} cuts" + ("" if len(cut_counts) == 1 else f" at {count}")
                             for number, count in sorted(cut_counts.items())))
    along = sorted(row[0][1] for row in rows if row[4] == rows[0][4])
    step = sorted(second - first for first, second in zip(along, along[1:]))[len(along) // 2]
    near = sum(row[2] for row in rows if min(abs(row[0][1] - column) for column in columns) < step)
    lines.append(f"  the crossings within {step / DBU:.2f} um of the center line carry {near * 1e3:.2f} mA, "
                 f"{100 * near / fed:.0f}% of the lane's {fed * 1e3:.2f} mA")
    lines.append("  busiest crossings: " + "; ".join(
        f"{describe(row[1])} {row[2] * 1e3:.2f} mA, {row[2] / row[3] * 1e6:.0f} uA a cut" for row in rows[:3]))
    average = fed / len(rows)
    lines.append(f"  an even spread would give {average * 1e6:.0f} uA a crossing, "
                 f"{average / (sum(cut_counts.elements()) / len(rows)) * 1e6:.1f} uA a cut")

    # the M6 at the feeding nodes
    stubs, landed = [], 0
    for node in (network.index[key] for key in entry):
        landed += any(term[edge] == "V6" for _, edge in links[node])
        for other, edge in links[node]:
            if term[edge] == "M6":
                stubs.append((abs(network.keys[other][1] - network.keys[node][1]), network.current[edge], drop[edge]))
    lines.append(f"  {landed} of the {len(entry)} feeding nodes have a V6 via on them")
    if stubs:
        lengths = sorted({length for length, *_ in stubs})
        average = sum(amps for _, amps, _ in stubs) / len(stubs)
        lines.append(f"  the M6 edges at the feeding nodes are {' and '.join(f'{v / DBU:.3f}' for v in lengths)} "
                     f"um long, carry {average * 1e3:.2f} mA on average, up to "
                     f"{max(amps for _, amps, _ in stubs) * 1e3:.2f} mA, and drop up to "
                     f"{max(volts for *_, volts in stubs) * 1e3:.2f} mV")
    return lines


def report_net(net, args, tech, macros, lane_master, out):
    folder = args.ir
    progress(f"{net}: reading the analysis script {folder / (net + '.tcl')}")
    ohms, supply, sources, powers = read_analysis_script(folder / f"{net}.tcl")

    # the analysis sets every layer's resistance over the LEF's before it solves
    if not tech.lef_ohms:
        progress(f"{net}: the technology LEF holds no resistances, the analysis script's are taken")
    for layer, value in tech.lef_ohms.items():
        if layer in ohms and abs(value - ohms[layer]) > 1e-12:
            progress(f"{net}: {layer} is {value} ohm in the LEF, the analysis sets {ohms[layer]} ohm, which is taken")
    shown = ("M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad")
    progress(f"{net}: ohm a square or a cut: " + ", ".join(f"{layer} {ohms[layer]}" for layer in shown if layer in ohms))
    progress(f"{net}: reading the layout {args.def_file}")
    layout = Layout(args.def_file, net, tech, macros)
    lanes = sorted(name for name, (master, *_) in layout.instances.items() if master == lane_master)
    if not lanes:
        raise Failure(f"{args.def_file} places no {lane_master}")
    progress(f"{net}: reading {folder / (net + '.current.csv')}")
    network = Network(folder / f"{net}.current.csv", net, tech)
    progress(f"{net}: {len(network.current)} edges between {len(network.keys)} nodes")
    voltages = read_voltages(folder / f"{net}.voltage.csv")
    missing = [lane for lane in lanes if lane not in voltages]
    if missing:
        raise Failure(f"{folder / (net + '.voltage.csv')} has no row for {', '.join(missing)}")

    ohm, term, cuts, survivors = resistances(network, layout, tech, ohms)
    drop = [amps * resistance for amps, resistance in zip(network.current, ohm)]

    # sources are the nodes under the bumps' boxes
    boxes = collections.defaultdict(list)
    for layer, box in sources:
        for column in range(box[0] // ShapeIndex.BIN, box[2] // ShapeIndex.BIN + 1):
            for row in range(box[1] // ShapeIndex.BIN, box[3] // ShapeIndex.BIN + 1):
                boxes[(layer, column, row)].append(box)
    source_nodes = [number for number, key in enumerate(network.keys)
                    if any(box[0] <= key[1] <= box[2] and box[1] <= key[2] <= box[3] for box in
                           boxes.get((key[0], key[1] // ShapeIndex.BIN, key[2] // ShapeIndex.BIN), ()))]
    if not source_nodes:
        raise Failure(f"no node of {net} lies under a source box")
    terminals = macro_terminals(layout, macros, net, survivors, tech)
    progress(f"{net}: potentials from {len(source_nodes)} source nodes")
    potential, links = potentials(network, drop, source_nodes, terminals)
    unreached = sum(1 for value in potential if value == math.inf)
    if unreached:
        raise Failure(f"{unreached} nodes of {net} are reached from no source")

    # check KVL on every edge
    worst_edge, worst = 0, -1.0
    for edge, (first, second) in enumerate(zip(network.first, network.second)):
        error = abs(abs(potential[first] - potential[second]) - drop[edge])
        if error > worst:
            worst_edge, worst = edge, error
    first, second = network.keys[network.first[worst_edge]], network.keys[network.second[worst_edge]]
    progress(f"{net}: largest KVL error {worst * 1e6:.2f} uV, on {describe(first)} to {describe(second)} "
             f"(limit {args.tolerance * 1e6:.1f} uV)")
    if worst > args.tolerance:
        raise Failure(f"{net}: KVL is off by {worst * 1e6:.2f} uV on the edge {describe(first)} to {describe(second)} "
                      f"({network.current[worst_edge]:.3e} A through {ohm[worst_edge]:.4f} ohm), above "
                      f"{args.tolerance * 1e6:.1f} uV")

    # split the drop of every lane
    drops = {}
    for lane in lanes:
        drops[lane] = voltages[lane] if layout.ground else supply - voltages[lane]
    worst_lane = max(lanes, key=drops.get)
    results = {}
    for lane in lanes:
        results[lane] = split_lane(terminals[lane], network, links, potential, drop, term)
        expected = powers.get(lane, 0.0) / supply
        if abs(results[lane]["current"] - expected) > 0.01 * expected:
            raise Failure(f"{net} {lane}: {results[lane]['current'] * 1e3:.2f} mA enters the pins, but the lane's "
                          f"power over the supply gives {expected * 1e3:.2f} mA")
        total = sum(results[lane]["terms"].values())
        if abs(total - results[lane]["reached"]) > args.tolerance:
            raise Failure(f"{net} {lane}: the terms add to {total * 1e3:.4f} mV, the pins sit at "
                          f"{results[lane]['reached'] * 1e3:.4f} mV")
    progress(f"{net}: split done")

    lines = [f"{net}: drop from the bumps to each lane's node, mV ({supply} V supply, worst lane {worst_lane})", ""]
    header = f"  {'term':26s}" + "".join(f"{lane:>11s}" for lane in lanes)
    lines += [header, "  " + "-" * (len(header) - 2)]
    # the Pad rows only where the grid has a Pad layer
    layers = set(term)
    labels = [label for label in TERMS if label in layers or label not in ("Pad", "V9")]
    labels += [label for label in ("lower", "hidden") if any(results[lane]["terms"][label] for lane in lanes)]
    for label in labels:
        lines.append(f"  {TERM_NAMES[label]:26s}" + "".join(f"{results[lane]['terms'][label] * 1e3:11.3f}"
                                                           for lane in lanes))
    lines.append(f"  {'sum, at the lane pins':26s}" + "".join(f"{results[lane]['reached'] * 1e3:11.3f}"
                                                             for lane in lanes))
    lines.append(f"  {'pins to the lane node':26s}" + "".join(
        f"{(drops[lane] - results[lane]['reached']) * 1e3:11.3f}" for lane in lanes))
    lines.append(f"  {'lane node (voltage file)':26s}" + "".join(f"{drops[lane] * 1e3:11.3f}" for lane in lanes))
    lines.append(f"  {'lane current, mA':26s}" + "".join(f"{results[lane]['current'] * 1e3:11.2f}" for lane in lanes))
    lines.append(f"  {'lane power / supply, mA':26s}" + "".join(
        f"{powers.get(lane, math.nan) / supply * 1e3:11.2f}" for lane in lanes))
    lines.append("")

    # how the current enters the worst lane, or the one asked for
    lane = args.lane or worst_lane
    if lane not in results:
        raise Failure(f"{lane} is no {lane_master} of {args.def_file}")
    lines += entry_report(lane, layout, macros, net, results[lane], network, links, term, cuts, drop)
    lines.append("")
    out.extend(lines)
    for line in lines:
        print(line, flush=True)
    return worst_lane, drops[worst_lane], results[worst_lane]


def main():
    parser = argparse.ArgumentParser(description="Split the top's static IR drop along its path to each lane.")
    parser.add_argument("--ir", type=pathlib.Path, default=ROOT / "build" / "signoff" / "cdd_top" / "ir",
                        help="folder of the sign-off's IR files, NET.current.csv, NET.voltage.csv and NET.tcl")
    parser.add_argument("--def", dest="def_file", type=pathlib.Path,
                        help="layout the analysis read (default: layout/final.def beside the IR folder)")
    parser.add_argument("--tech-lef", type=pathlib.Path,
                        default=pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
                        / "platforms" / "asap7" / "lef" / "asap7_tech_1x_201209.lef")
    parser.add_argument("--lane-lef", type=pathlib.Path, default=ROOT / "build" / "cdd_lane" / "views" / "cdd_lane.lef")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--lane", help="lane to describe in full (default: the worst of each net)")
    parser.add_argument("--tolerance", type=float, default=10e-6, help="KVL limit on any edge, in V")
    parser.add_argument("--report", type=pathlib.Path, help="file to write the tables to")
    args = parser.parse_args()
    if args.def_file is None:
        args.def_file = args.ir.parent / "layout" / "final.def"
    if args.report:
        args.report.unlink(missing_ok=True)

    out = []
    try:
        progress(f"reading {args.tech_lef}")
        tech = Tech(args.tech_lef)
        macros = read_macro_lef(args.lane_lef, tech.dbu)
        if len(macros) != 1:
            raise Failure(f"{args.lane_lef} should hold exactly one macro")
        lane_master = next(iter(macros))

        # views of the other macros placed in the top come from the kit
        placed = set(re.findall(r"^\s*-\s+\S+\s+(\S+)\s+\+\s+(?:FIXED|PLACED)", read_text(args.def_file), re.M))
        for master in sorted(placed - set(macros)):
            path = args.tech_lef.parent / f"{master}.lef"
            if path.exists():
                view = read_macro_lef(path, tech.dbu)
                if view.get(master, {}).get("class") == "BLOCK":
                    macros[master] = view[master]
                    progress(f"macro {master} from {path}")
        summary = []
        for net in args.nets:
            summary.append((net, *report_net(net, args, tech, macros, lane_master, out)))
    except Failure as error:
        print(f"ir path: FAIL, {error}", flush=True)
        sys.exit(1)

    for net, lane, value, result in summary:
        terms = result["terms"]
        largest = max(TERMS, key=terms.__getitem__)
        line = (f"{net}: worst lane {lane}, {value * 1e3:.2f} mV; largest term {TERM_NAMES[largest]}, "
                f"{terms[largest] * 1e3:.2f} mV ({100 * terms[largest] / value:.0f}%)")
        out.append(line)
        print(line, flush=True)
    if args.report:
        args.report.parent.mkdir(parents=True, exist_ok=True)
        args.report.write_text("\n".join(out) + "\n")
    progress("done")


if __name__ == "__main__":
    main()
